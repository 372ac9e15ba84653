# ============================================================================
# eco_round.tcl  Reroute of nets marked by the spacing check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

read_db $build_dir/$eco_input.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Both nets of every marker that the check chases are routed again, so the
# router sees the pair that it missed. Every other net is held, the route
# sets of earlier rounds included.
set eco_route_set [dict create]
set channel [open $report_dir/$eco_input.marked.rpt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> name]} {
    if {[$block findNet $name] eq "NULL"} {
      error "marked net $name is not in $eco_input.odb"
    }
    dict set eco_route_set $name marked
  }
}
close $channel
if {[dict size $eco_route_set] == 0} {
  error "$eco_input.marked.rpt names no net"
}

set eco_shapes_before [eco_wire_shapes $block]
set eco_guides_before [eco_guide_count $block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

eco_step clear_access {
  eco_clear_access_points $block
}
eco_step hold {
  set eco_held [eco_hold_wiring $block eco_route_set [dict create]]
}
puts "ECO round $eco_output: [llength $eco_held] nets held, [dict size $eco_route_set] to route"

eco_step detailed_route {
  detailed_route \
    -output_drc $report_dir/$eco_output.drc.rpt \
    -verbose 1
}
set eco_route_violations [drt::detailed_route_num_drvs]
eco_step release {
  eco_release_wiring $eco_held
}
set eco_routed [design_is_routed]
set eco_guides_after [eco_guide_count $block]

set eco_shapes_after [eco_wire_shapes $block]
set eco_disturbed {}
dict for {name shape} $eco_shapes_after {
  if {[dict exists $eco_route_set $name]} continue
  if {![dict exists $eco_shapes_before $name] || [dict get $eco_shapes_before $name] ne $shape} {
    lappend eco_disturbed $name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_dir/$eco_output.round.rpt w]
puts $channel [format "%-26s %10s" item count]
foreach {item value} [list \
    nets_rerouted         [dict size $eco_route_set] \
    nets_held             [llength $eco_held] \
    guides_lost           [expr {$eco_guides_before - $eco_guides_after}] \
    other_nets_rewired    [llength $eco_disturbed] \
    routing_violations    $eco_route_violations \
    design_routed         $eco_routed] {
  puts $channel [format "%-26s %10s" $item $value]
}
puts $channel ""
puts $channel [format "%-26s %10s" step seconds]
foreach {step seconds} $::eco_step_times {
  puts $channel [format "%-26s %10.1f" $step $seconds]
}
if {[llength $eco_disturbed]} {
  puts $channel ""
  puts $channel "# nets rewired by the router outside the list"
  foreach name $eco_disturbed {
    puts $channel $name
  }
}
close $channel

set channel [open $report_dir/$eco_output.rerouted.rpt w]
foreach name [lsort [dict keys $eco_route_set]] {
  puts $channel [format "%-60s %s" $name [dict get $eco_route_set $name]]
}
close $channel

puts "ECO round $eco_output: [dict size $eco_route_set] nets rerouted, [llength $eco_disturbed] other nets\
  rewired, $eco_route_violations routing violations"

# A failed round is kept under its own name for inspection
set faults {}
if {!$eco_routed} {
  lappend faults "nets left unrouted"
}
if {$eco_route_violations > 0} {
  lappend faults "$eco_route_violations routing violations"
}
if {$eco_guides_after != $eco_guides_before} {
  lappend faults "[expr {$eco_guides_before - $eco_guides_after}] global-route guides lost"
}
if {[llength $eco_disturbed] > 0} {
  lappend faults "[llength $eco_disturbed] nets rewired outside the route set"
}
if {[llength $faults]} {
  write_db $build_dir/$eco_output.failed.odb
  error "ECO round $eco_output failed: [join $faults {, }]"
}
write_db $build_dir/$eco_output.odb
