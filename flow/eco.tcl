# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# Two modes, chosen by ECO_MODE:
#
# swap (the default) changes only threshold-voltage flavours between the
# LVT and SLVT masters of a cell. Both flavours share one footprint and one
# pin geometry, so no cell moves and no wire changes: the routed database
# stays routed as it is. Setup misses at the slow corner and slew misses get
# SLVT on their data-path cells and drivers; hold misses get LVT on their
# data-path cells where the setup slack through the cell allows it. What
# footprint-preserving swaps cannot mend is reported and left.
#
# reroute repairs with repair_design, repair_timing and hold buffers, then
# legalizes the new and resized cells and reroutes the nets whose pins
# changed or moved. OpenROAD's detailed router sweeps the whole die again
# for that (run 5: 30 minutes for its first iteration at 86,000 cells,
# 2,551 violations, and 1,455 at 90% of the second), so it costs about a
# full detailed route.
#
# A database that meets timing at both corners passes through unchanged.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

load_corner_stage $build_dir/6_3_route.odb {slow fast}
if {![grt::have_routes]} {
  error "6_3_route.odb holds no global routes"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_route.spef
}
report_corner_summary 6_4_eco_before

set block [ord::get_db_block]

proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      incr count [llength [find_timing_paths -scenes $corner -path_delay $side \
        -group_path_count 1 -slack_max 0]]
    }
  }
  return $count
}

# Pins over their slew or load limit
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# ECO_SKIP=1 passes the database through with its misses, for a run that
# is to reach sign-off without the ECO's second detailed route.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "ECO skipped by ECO_SKIP=1 with [misses] corner and side(s) missing timing"
  write_db $build_dir/6_4_eco.odb
  exit
}

puts "ECO before: [misses] corner and side(s) missing timing, [electrical_misses] slew or load misses"
if {[misses] == 0 && [electrical_misses] == 0} {
  puts "ECO none: no setup, hold, slew or load miss at either corner"
  write_db $build_dir/6_4_eco.odb
  exit
}

set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "swap"}]
if {$eco_mode ni {swap reroute}} {
  error "ECO_MODE must be swap or reroute, not $eco_mode"
}
puts "ECO mode $eco_mode"

if {$eco_mode eq "swap"} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  eco_swap_all
  puts "ECO changed_cells [llength $::eco_swapped] (threshold-voltage swaps only)"
  puts "ECO rerouted_nets 0"
  write_db $build_dir/6_4_eco.odb
  report_corner_summary 6_4_eco
  puts "ECO after: [misses] corner and side(s) missing timing, [electrical_misses] slew or load misses"
  exit
}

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
  -output_drc $report_dir/6_4_eco.drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
write_db $build_dir/6_4_eco.odb

extract_and_annotate $build_dir/6_4_eco.spef {slow fast}
report_corner_summary 6_4_eco
puts "ECO after: [misses] corner and side(s) missing timing, [electrical_misses] slew or load misses"
