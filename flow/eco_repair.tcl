# ============================================================================
# eco_repair.tcl  Buffering and sizing ECO with a reroute of changed nets
# ============================================================================

set block [ord::get_db_block]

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
#
# The routes come from a fresh global route, not from the guides that the
# database carries. On run 17's fixture the estimate over those guides
# missed one pin on each of three nets (EST-0026), although the guides were
# those of the global-route stage, where no pin was missed, and
# repair_design stopped on one of the nets (RSZ-0074). The layer
# adjustments are those of the global-route stage.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -allow_congestion -verbose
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

# Held nets named in the router's markers
proc eco_marked_nets {report held} {
  set names [dict create]
  foreach item $held {
    dict set names [[lindex $item 0] getName] 1
  }
  set marked [dict create]
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $names $name]} {
        dict set marked $name 1
      }
    }
  }
  close $channel
  return [dict keys $marked]
}

# Changed nets from the repair, plus released ones by reason
set eco_route_set [dict create]
foreach name [dict keys $eco_reroute] {
  dict set eco_route_set $name changed
}
set eco_changed_insts [concat $eco_added $eco_resized]
dict for {name state} $eco_cells_after {
  if {[dict exists $eco_cells_before $name] &&
      [lrange [dict get $eco_cells_before $name] 1 end] ne [lrange $state 1 end]} {
    lappend eco_changed_insts [$block findInst $name]
  }
}
set eco_bins [eco_changed_bins $eco_changed_insts]
set eco_guides_before [eco_guide_count $block]

# Each round routes the whole route set afresh. A round that leaves
# violations on held wiring releases the nets that the markers name, and
# the next round routes them too.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_step clear_access_$round {
    eco_clear_access_points $block
  }
  eco_step hold_$round {
    set eco_held [eco_hold_wiring $block eco_route_set $eco_bins]
  }

  # Nets that the router will route: every signal net without a wire
  set eco_unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr eco_unwired
    }
  }
  puts "ECO route round $round: [llength $eco_held] nets held, $eco_unwired to route"

  eco_step detailed_route_$round {
    detailed_route \
      -output_drc $report_dir/$eco_output.drc.rpt \
      -verbose 1
  }
  set eco_route_violations [drt::detailed_route_num_drvs]
  set marked {}
  if {$eco_route_violations > 0} {
    set marked [eco_marked_nets $report_dir/$eco_output.drc.rpt $eco_held]
  }
  eco_step release_$round {
    eco_release_wiring $eco_held
  }
  puts "ECO route round $round: $eco_route_violations violations, [llength $marked] held nets marked"
  if {$eco_route_violations == 0 || [llength $marked] == 0} {
    break
  }
  foreach name $marked {
    dict set eco_route_set $name marked
  }
}
set eco_routed [design_is_routed]
set eco_guides_after [eco_guide_count $block]

set eco_released_access 0
set eco_released_marked 0
dict for {name reason} $eco_route_set {
  switch $reason {
    access  { incr eco_released_access }
    marked  { incr eco_released_marked }
  }
}

# Nets whose wiring changed although they were not routed
set eco_shapes_after [eco_wire_shapes $block]
set eco_disturbed {}
dict for {name shape} $eco_shapes_after {
  if {[dict exists $eco_route_set $name]} continue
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
    nets_changed          [dict size $eco_reroute] \
    nets_released_access  $eco_released_access \
    nets_released_marked  $eco_released_marked \
    nets_rerouted         [dict size $eco_route_set] \
    nets_held             [llength $eco_held] \
    route_rounds          [expr {min($round, $eco_rounds)}] \
    guides_lost           [expr {$eco_guides_before - $eco_guides_after}] \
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
foreach name [lsort [dict keys $eco_route_set]] {
  puts $channel [format "%-60s %s" $name [dict get $eco_route_set $name]]
}
close $channel

puts "ECO repair: [llength $eco_added] cells added, [llength $eco_resized] resized,\
  [llength $eco_flavour_changed] swapped, $eco_removed removed, [dict size $eco_route_set] nets rerouted,\
  [llength $eco_disturbed] other nets rewired, $eco_route_violations routing violations"
