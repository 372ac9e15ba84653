# ============================================================================
# saturated_route.tcl  Route of the ECO's changed nets, all else held
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]
source [file join [file dirname [info script]] saturated_common.tcl]

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

load_corner_stage $build_dir/$input.odb {slow fast}
set block [ord::get_db_block]
lassign [eco_load_state $build_dir/eco_base.state] base_cells base_pins

# ----------------------------------------------------------------------------
# Changes against release 1.1
# ----------------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $inst
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set before [dict get $base_cells $name]
  if {[lindex $state 0] ne [lindex $before 0]} {
    lappend resized $inst
  }
  if {[lrange $state 1 end] ne [lrange $before 1 end]} {
    lappend moved $inst
  }
}
set removed 0
dict for {name state} $base_cells {
  if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
    incr removed
  }
}

# A net is routed again when it is new, when its pins changed, or when one
# of its cells is new, resized or moved
set route_set [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [eco_net_pin_list $net]} {
    dict set route_set $name changed
  }
}
set changed_insts [concat $added $resized $moved]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set route_set [$net getName] changed
    }
  }
}
set nets_changed [dict size $route_set]
dict for {name reason} $route_set {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  $removed removed, $nets_changed nets changed"

# ----------------------------------------------------------------------------
# Guides and held wiring
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
eco_step global_route {
  global_route -congestion_iterations 50 -allow_congestion
}

set shapes_before [eco_wire_shapes $block]
set bins [eco_changed_bins $changed_insts]
set guides_before [eco_guide_count $block]
eco_step clear_access {
  eco_clear_access_points $block
}
eco_step hold {
  set held [eco_hold_wiring $block route_set $bins]
}

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "ECO route: [llength $held] nets held, $unwired to route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

eco_step detailed_route {
  detailed_route -output_drc $report_dir/$output.drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
eco_step release {
  eco_release_wiring $held
}
set routed [design_is_routed]
set guides_after [eco_guide_count $block]

set disturbed {}
dict for {name shape} [eco_wire_shapes $block] {
  if {[dict exists $route_set $name]} continue
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    lappend disturbed $name
  }
}

write_db $build_dir/$output.odb

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

eco_step extract {
  extract_and_annotate $build_dir/$output.spef {slow fast}
}
report_corner_summary $output
set pairs [eco_read_pairs $report_dir/eco_registers.tsv]
eco_report_new_paths $report_dir/$output.new_paths.rpt $pairs

set released_access 0
dict for {name reason} $route_set {
  if {$reason eq "access"} {
    incr released_access
  }
}
set channel [open $report_dir/$output.route.rpt w]
puts $channel [format "%-26s %10s" item count]
foreach {item value} [list \
    cells_added          [llength $added] \
    cells_resized        [llength $resized] \
    cells_moved          [llength $moved] \
    cells_removed        $removed \
    nets_changed         $nets_changed \
    nets_released_access $released_access \
    nets_rerouted        [dict size $route_set] \
    nets_held            [llength $held] \
    guides_lost          [expr {$guides_before - $guides_after}] \
    other_nets_rewired   [llength $disturbed] \
    routing_violations   $violations \
    design_routed        $routed] {
  puts $channel [format "%-26s %10s" $item $value]
}
puts $channel ""
puts $channel [format "%-26s %10s" step seconds]
foreach {step seconds} $::eco_step_times {
  puts $channel [format "%-26s %10.1f" $step $seconds]
}
close $channel

set channel [open $report_dir/eco_cells.txt w]
foreach inst $added {
  puts $channel [$inst getName]
}
close $channel

set channel [open $report_dir/$output.rerouted.rpt w]
foreach name [lsort [dict keys $route_set]] {
  puts $channel [format "%-60s %s" $name [dict get $route_set $name]]
}
close $channel

set faults {}
if {!$routed} {
  lappend faults "nets left unrouted"
}
if {$violations > 0} {
  lappend faults "$violations routing violations"
}
if {[llength $disturbed] > 0} {
  lappend faults "[llength $disturbed] nets rewired outside the route set"
}
if {[llength $moved] > 0} {
  lappend faults "[llength $moved] cells of release 1.1 moved"
}
if {[llength $faults]} {
  file rename -force $build_dir/$output.odb $build_dir/$output.failed.odb
  error "ECO route failed: [join $faults {, }]"
}
puts "ECO route: [dict size $route_set] nets rerouted, [llength $held] held, $violations violations"
