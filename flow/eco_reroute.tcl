# ============================================================================
# eco_reroute.tcl  Repair with new cells and a reroute over the whole die
# ============================================================================

# Where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and load first: in run 4 the routes of the pass-through bus crossed
# the die on an INVx1 (u_thru/south_stage[154], 122 um, 34.6 fF of wire),
# which global-route parasitics had put at 238 ps of slew and extraction at
# 473 ps, against the library's 320 ps.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold_with_delay_cells 2

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO changed_cells [llength $changed]"

# Nets on a new, resized or moved cell lose their wires and are routed anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO rerouted_nets [dict size $touched]"

global_route -end_incremental
detailed_route \
  -output_drc $report_dir/$eco_output.drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
write_db $build_dir/$eco_output.new.odb

extract_and_annotate $build_dir/$eco_output.spef {slow fast}
