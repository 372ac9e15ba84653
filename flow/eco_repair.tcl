# ============================================================================
# eco_repair.tcl  Buffering and sizing ECO with a reroute of changed nets
# ============================================================================

set block [ord::get_db_block]
set ::eco_step_times {}

proc eco_step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::eco_step_times $name $seconds
  puts [format "ECO repair step %-14s %8.1f s" $name $seconds]
}

# Master, origin and orientation of every cell
proc eco_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal net, as instance/pin and port names
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Shapes of every routed signal net, for the check that the router left
# the other nets alone
proc eco_wire_shapes {block} {
  set shapes [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set text ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      append text $opcode [[$decoder getLayer] getName] " " [$decoder getPoint] ";"
    }
    dict set shapes [$net getName] $text
  }
  return $shapes
}

# LVT and SLVT masters of one cell share their footprint and pin shapes
proc eco_same_footprint {old new} {
  set pattern {^(.*_ASAP7_75t_)(R|L|SL)$}
  return [expr {[regexp $pattern $old -> old_stem] && [regexp $pattern $new -> new_stem] &&
                $old_stem eq $new_stem}]
}

# Worst setup and hold slack at each corner
proc eco_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst 1e9
      foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend slacks $worst
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

set eco_cells_before    [eco_cell_states $block]
set eco_pins_before     [eco_net_pins $block]
set eco_shapes_before   [eco_wire_shapes $block]
set eco_slacks_before   [eco_slacks]
set eco_electric_before [electrical_counts]

# Wires are held off their nets during the repair. The resizer destroys the
# wire of every net that it edits, also for a move that it takes back, and
# the router would then route those nets again although nothing on them
# changed.
set eco_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    dict set eco_wires [$net getName] $wire
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The global router records every net that the repair touches from here on.
# Its routes give the resizer estimates for new and changed nets, and the
# extraction is read again over them for every other net. Without an
# estimate (EST-0027) new nets carry no wire, and repaired slew misses came
# back after extraction.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}

# Slew, capacitance and fanout at the flow's wire-length limit, then setup
# and hold only where a corner misses them
eco_step repair_design {
  repair_design -max_wire_length 80 -verbose
}
eco_step repair_setup {
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
}
eco_step repair_hold {
  if {[sta::endpoint_violation_count min] > 0} {
    repair_hold_with_delay_cells 5
  }
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set eco_added   {}
set eco_resized {}
set eco_flavour_changed {}
set eco_locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $eco_cells_before $name]} {
    lappend eco_added $inst
    continue
  }
  set old_master [lindex [dict get $eco_cells_before $name] 0]
  if {$old_master ne $master && ![eco_same_footprint $old_master $master]} {
    lappend eco_resized $inst
    continue
  }
  if {$old_master ne $master} {
    lappend eco_flavour_changed $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
set eco_removed 0
dict for {name state} $eco_cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr eco_removed
  }
}

eco_step legalize {
  detailed_placement
  foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------

# A net is rerouted when it is new, when its pins changed, or when one of
# its cells was added, resized or moved. Flavour swaps keep their wires.
set eco_cells_after [eco_cell_states $block]
set eco_pins_after  [eco_net_pins $block]
set eco_reroute [dict create]
dict for {name pins} $eco_pins_after {
  if {![dict exists $eco_pins_before $name] || [dict get $eco_pins_before $name] ne $pins} {
    dict set eco_reroute $name 1
  }
}
foreach inst [concat $eco_added $eco_resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_reroute [$net getName] 1
    }
  }
}
set eco_moved 0
dict for {name state} $eco_cells_after {
  if {![dict exists $eco_cells_before $name]} continue
  set before [dict get $eco_cells_before $name]
  if {[lrange $before 1 end] eq [lrange $state 1 end]} continue
  incr eco_moved
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_reroute [$net getName] 1
    }
  }
}

dict for {name wire} $eco_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $eco_reroute $name]} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Overflow in a few global cells is left to the detailed router, whose
# violation count decides the stage.
eco_step global_route {
  global_route -end_incremental -allow_congestion -verbose
}

# Nets that the router will route: every signal net without a wire
set eco_unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr eco_unwired
  }
}

# On a routed database the router's first pass routes only the nets without
# wires and keeps every other wire, and later passes rip up only around
# violations. Each pass still visits every part of the die.
eco_step detailed_route {
  detailed_route \
    -output_drc $report_dir/$eco_output.drc.rpt \
    -verbose 1
}
set eco_route_violations [drt::detailed_route_num_drvs]
set eco_routed [design_is_routed]

# Nets whose wiring changed although they were not on the list
set eco_shapes_after [eco_wire_shapes $block]
set eco_disturbed {}
dict for {name shape} $eco_shapes_after {
  if {[dict exists $eco_reroute $name]} continue
  if {![dict exists $eco_shapes_before $name] || [dict get $eco_shapes_before $name] ne $shape} {
    lappend eco_disturbed $name
  }
}

# ----------------------------------------------------------------------------
# Extraction and report
# ----------------------------------------------------------------------------

write_db $build_dir/$eco_output.new.odb
eco_step extract {
  extract_and_annotate $build_dir/$eco_output.spef {slow fast}
}
set eco_slacks_after   [eco_slacks]
set eco_electric_after [electrical_counts]

set channel [open $report_dir/$eco_output.repair.rpt w]
puts $channel [format "%-26s %10s" item count]
foreach {item value} [list \
    cells_added           [llength $eco_added] \
    cells_resized         [llength $eco_resized] \
    cells_swapped         [llength $eco_flavour_changed] \
    cells_removed         $eco_removed \
    cells_moved           $eco_moved \
    nets_rerouted         [dict size $eco_reroute] \
    nets_without_wire     $eco_unwired \
    other_nets_rewired    [llength $eco_disturbed] \
    routing_violations    $eco_route_violations \
    design_routed         $eco_routed] {
  puts $channel [format "%-26s %10s" $item $value]
}
puts $channel ""
puts $channel [format "%-26s %10s %10s" measure before after]
foreach label {slow_setup_worst_ps slow_hold_worst_ps fast_setup_worst_ps fast_hold_worst_ps} \
    before $eco_slacks_before after $eco_slacks_after {
  puts $channel [format "%-26s %10.1f %10.1f" $label $before $after]
}
foreach label {slew_misses capacitance_misses fanout_misses} \
    before $eco_electric_before after $eco_electric_after {
  puts $channel [format "%-26s %10d %10d" $label $before $after]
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
foreach name [lsort [dict keys $eco_reroute]] {
  puts $channel $name
}
close $channel

puts "ECO repair: [llength $eco_added] cells added, [llength $eco_resized] resized,\
  [llength $eco_flavour_changed] swapped, $eco_removed removed, [dict size $eco_reroute] nets rerouted,\
  [llength $eco_disturbed] other nets rewired, $eco_route_violations routing violations"
