# ============================================================================
# cts.tcl  Clock trees, SRAM clock hookup and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] .. scripts port_arrivals.tcl]

# Ideal clocks first: the SDC counts port budgets from the clock source
# until the tree exists.
read_corner_libraries {slow fast}
read_db $build_dir/5_place.odb
read_constraints
set_clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a branch of their own, balanced apart from
# the registers, which clocked the SRAMs well ahead of their capture
# registers. Their pins are hooked onto the register tree afterwards.
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "CTS srams_detached [dict size $sram_clock_nets]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Dummy loads only pad the fast branches towards the widest gates, which
# added skew in the run 6 trials on run 5's placement.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Root buffer at the clk pin
# ----------------------------------------------------------------------------

# The port's own driver is a BUFx2, which cost about 47 ps on the wire to
# the tree root. A BUFx12 beside the pin drives that trunk instead.
set clock_pin_box [[$block findBTerm clk] getBBox]
set units [$block getDbUnitsPerMicron]
set pin_x [expr {double([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2 / $units}]
set pin_y [expr {double([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2 / $units}]
set core_box [$block getCoreArea]
set buffer_y [expr {max(double([$core_box yMin]) / $units, min($pin_y, double([$core_box yMax]) / $units - 0.27))}]
set pin_buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk \
  -location [list $pin_x $buffer_y] -buffer_name clk_pin_buffer -net_name clk_trunk]
set pin_buffer [$block findInst [get_full_name $pin_buffer]]
lassign [centre $pin_buffer] buffer_x buffer_y
puts [format "CTS clk_pin_buffer at %.2f %.2f, pin at %.2f %.2f" \
  [expr {double($buffer_x) / $units}] [expr {double($buffer_y) / $units}] $pin_x $pin_y]
if {abs(double($buffer_x) / $units - $pin_x) > 5.0 || abs(double($buffer_y) / $units - $pin_y) > 5.0} {
  error "clk_pin_buffer is not beside the clk pin"
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# The net a clock net is buffered from, above every tree buffer
proc tree_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source above clock net [$net getName]"
}

proc distance {iterm inst} {
  lassign [centre $inst] x y
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Tree nets below a source that clock registers or clock gates directly,
# each with the location of its sinks
proc ungated_leaves {block source} {
  set leaves {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] && [tree_source $net] eq $source} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# The capture registers follow the slice read multiplexer, are shared by
# every SRAM and sit behind clock gates, so no leaf of theirs can take an
# SRAM clock. Each SRAM gets a leaf buffer of its own beside its clock pin,
# driven from the net above the ungated leaf nearest that pin, so that it
# adds no load to the registers' leaves. A leaf that feeds clock gates is
# ahead of the registers behind them, so an SRAM hung there is clocked early.
# Hung beside a leaf, run 15's SRAMs were clocked 22 ps after the mean
# register at FF, and their inputs, which need about 50 ps of hold, took 688
# delay cells. Their setup slack was +239 ps at SS in run 13, so each SRAM
# hangs this many buffers higher in the tree.
set sram_clock_rise 2
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set source [tree_source [$block findNet [dict get $sram_clock_nets $name]]]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [ungated_leaves $block $source]
  }

  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves_of $source] {
    lassign $leaf net sinks
    foreach sink $sinks {
      set gap [distance $clock_pin $sink]
      if {$best eq "NULL" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq "NULL"} {
    error "SRAM $name has no ungated leaf of [$source getName] to join"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_rise} {incr level} {
    set driver [net_driver $parent]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  regexp {u_sram_([a-z]+[0-9])} $name -> label
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$label]
  set leaf [odb::dbNet_create $block sram_clock_$label]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $clock_pin connect $leaf
  set pin_box [$clock_pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "CTS sram %s parent %s of leaf %s distance_um %.1f" $name [$parent getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

# Neighbours in a chain on different branches made most of the 13,900 hold
# delay cells of run 6. On run 7's tree the chains re-stitched leaf by leaf
# left 251 scan hops under 0 ps at FF, against 3,404 in placement order.
source [file join [file dirname [info script]] restitch.tcl]

global_connect

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Read again so that the port budgets count from the mean arrival at the
# registers, as at sign-off.
read_tree_constraints
estimate_parasitics -placement
report_corner_summary 6_1_cts_before_repair
report_port_arrivals $report_dir/6_1_cts_before_repair.arrivals.rpt 30

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Setup only, with the outputs budgeted as the views are. Hold is repaired
# once, after global route, on the branches balanced again there.
use_mean_output_budgets
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
read_tree_constraints

# ----------------------------------------------------------------------------
# Output and reports
# ----------------------------------------------------------------------------

write_db $build_dir/6_1_cts.odb

estimate_parasitics -placement
report_corner_summary 6_1_cts
report_stage 6_1_cts
report_port_arrivals $report_dir/6_1_cts.arrivals.rpt 30

sta::redirect_file_begin $report_dir/6_1_cts.clocks.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_clock_latency -digits 1
sta::redirect_file_end
