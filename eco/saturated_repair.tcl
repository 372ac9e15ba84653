# ============================================================================
# saturated_repair.tcl  Repair of the ECO's new paths in one mode
# ============================================================================

# ECO_REPAIR_MODE is func or shift, with SDC_FILES naming that mode's SDC.
# The session reads ECO_INPUT and writes ECO_OUTPUT in the build folder.
# Every cell and net of the state file ECO_STATE (written by eco_save_state)
# that is unchanged is held, so the step serves any ECO on a routed
# database that has saved its starting state.
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] saturated_common.tcl]

set mode        $::env(ECO_REPAIR_MODE)
set hold_margin $::env(ECO_HOLD_MARGIN)
set input       $::env(ECO_INPUT)
set output      $::env(ECO_OUTPUT)
if {$mode ni {func shift}} {
  error "ECO_REPAIR_MODE takes func or shift, not $mode"
}
if {[lsearch -glob $sdc_files *$mode.sdc] < 0} {
  error "SDC_FILES must hold the $mode constraints, not $sdc_files"
}

read_corner_libraries {slow fast}
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# In shift mode each clock gate's own test enable is held at 0, as in the
# flow's shift session: held at 1 from the port, OpenSTA would pass no
# rising edge through the gate and leave its registers without a check.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gate_enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == SE"]
  set_case_analysis 0 $gate_enables
  puts "ECO shift gate_enables [llength $gate_enables]"
}
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# What the repair may touch
# ----------------------------------------------------------------------------

# Cells of the starting state and its nets that kept their pins are held,
# so the repair mends only the ECO's own paths and leaves the timing of the
# signed-off release as it was.
set state_file [expr {[info exists ::env(ECO_STATE)] ? $::env(ECO_STATE) : "$build_dir/eco_base.state"}]
lassign [eco_load_state $state_file] base_cells base_pins
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [eco_net_pin_list $net]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "ECO $mode: $held_cells cells and $held_nets nets of the starting state held"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every net is estimated from a fresh global route with the layer
# adjustments of the flow's global-route stage, the ECO's new nets included.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing

# Release 1.1's extraction is read over the estimate for every net that
# kept its pins. On estimates alone the clock tree's wires were missing, and
# in run 23's trial a new path from lane 2 into u_solve read +11.6 ps of
# hold at FF before routing and -14.1 ps after it, all from clock skew.
set base_spef $::env(ECO_BASE)/6_final.spef
set changed_list $build_dir/${output}.changed_nets.txt
set channel [open $changed_list w]
dict for {name pins} $base_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [eco_net_pin_list $net] ne $pins} {
    puts $channel $name
  }
}
close $channel
set held_spef $build_dir/${output}.held.spef
puts [exec python3 [file join [file dirname [info script]] held_spef.py] $base_spef $changed_list $held_spef]
proc read_held_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::held_spef
  }
}
read_held_parasitics

# New cells legalized and their nets routed globally, then every net
# estimated again
proc settle_new_cells {block} {
  set ::eco_new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} {
      lappend ::eco_new_cells $inst
    }
  }
  eco_legalize_new $block
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_held_parasitics
}

report_corner_summary ${output}_before
set pairs [eco_read_pairs $report_dir/eco_registers.tsv]
eco_report_new_paths $report_dir/${output}_before.new_paths.rpt $pairs
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer's estimate of a net it has just buffered ran up to 6 ps of
# hold slower than the global route after legalization gives, so hold is
# repaired on settled wires.
if {$mode eq "func"} {
  repair_design -max_wire_length 80 -verbose
  repair_timing -setup -setup_margin 0 -verbose
  settle_new_cells $block
  global_route -start_incremental
}

# Hold repair walks release 1.1's paths too, whose estimated slack differs
# from the extracted one. A net of release 1.1 that kept its driver but got
# new loads carries such paths through held cells, and a hold buffer there
# would go ahead of held loads only, which the repair can't place
# (RSZ-3009 in run 22). Those nets are held too: every new load on one
# starts a new net of its own within one cell, so the ECO's paths keep
# places to repair.
set kept_drivers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [$net getName]
  set driver [eco_net_driver $net]
  if {![dict exists $base_pins $name] || $driver eq ""} continue
  set driver_name [[$driver getInst] getName]
  if {[dict exists $base_cells $driver_name]
      && "$driver_name/[[$driver getMTerm] getName]" in [dict get $base_pins $name]} {
    $net setDoNotTouch 1
    incr kept_drivers
  }
}
puts "ECO $mode: $kept_drivers nets of the starting state with new loads held for hold repair"

# Ends of release 1.1's own paths within the margin are left out of the
# hold repair. It works the worst end first, and in run 23's trial its
# passes ran out on held ends (RSZ-0064), leaving a new end at +4.3 ps.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set eco_ends [eco_fanout_ends $new_cells]
set exempt {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![dict exists $eco_ends [get_full_name $end]]} {
    lappend exempt $end
  }
}
puts "ECO $mode: [dict size $eco_ends] ends behind new cells, [llength $exempt] held ends within the margin left out"
if {[llength $exempt]} {
  set_false_path -hold -to $exempt
}
repair_hold_with_delay_cells $hold_margin
if {[llength $exempt]} {
  unset_path_exceptions -hold -to $exempt
}

# ----------------------------------------------------------------------------
# Delay cells on settled wires
# ----------------------------------------------------------------------------

settle_new_cells $block

# The resizer times the nets it changes on its own incremental routes,
# which in run 23's trial gave the lane flag's long net into u_solve 11 ps
# more delay than the settled global route, so ends of the ECO can still
# fall short of the margin. Each such end gets a delay cell ahead of its pin,
# judged again on settled wires every round.
set end_pins {}
dict for {name flag} $eco_ends {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    lappend end_pins $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -to $end_pins -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  puts "ECO $mode: hold round $round, [expr {[llength $short] / 2}] ends of the ECO within the margin"
  if {![llength $short]} break
  if {$round == 4} {
    error "ECO $mode: ends of the ECO within the hold margin after three rounds of delay cells"
  }
  global_route -start_incremental
  unset_dont_use $hold_delay_cells
  set count 0
  foreach {pin slack} $short {
    set cell [expr {$hold_margin - $slack > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    regsub {/[^/]+$} [get_full_name $pin] {} inst_name
    set inst [$block findInst [eco_db_name $inst_name]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${mode}_${round}_$count -net_name eco_hold_${mode}_${round}_$count
    puts "ECO $mode: $cell ahead of [get_full_name $pin] ([format %.1f $slack] ps)"
    incr count
  }
  set_dont_use $hold_delay_cells
  settle_new_cells $block
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

report_corner_summary $output
eco_report_new_paths $report_dir/$output.new_paths.rpt $pairs
puts "ECO $mode: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $build_dir/$output.odb
