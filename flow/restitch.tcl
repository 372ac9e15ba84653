# ============================================================================
# restitch.tcl  Scan chains reordered along the built clock tree
# ============================================================================

source [file join [file dirname [info script]] stitch.tcl]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# SI pins, lockup D pins and scan output ports behind a net, through buffers
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^DLL} $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_single_input $master_name]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set elements {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain has [llength $loads] scan loads after [llength $elements] elements"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $object"
      }
      return $elements
    }
    lappend elements [list $kind $object]
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    if {[llength $elements] > 100000} {
      error "scan chain $chain does not end"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock leaves and gates
# ----------------------------------------------------------------------------

# The first clock gate above a clock net, or the clock port for an ungated leaf
proc gate_above {net} {
  for {set depth 0} {$depth < 500 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return [$inst getName]
    }
    if {![is_single_input $master_name]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Leaf net, gate and centre of every flop, filled on first use
set flop_leaf   [dict create]
set flop_gate   [dict create]
set flop_centre [dict create]
set leaf_gate   [dict create]

proc note_flop {inst} {
  global flop_leaf flop_gate flop_centre leaf_gate
  set name [$inst getName]
  if {[dict exists $flop_leaf $name]} return
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
  if {![dict exists $leaf_gate $leaf_name]} {
    dict set leaf_gate $leaf_name [gate_above $leaf]
  }
  dict set flop_leaf $name $leaf_name
  dict set flop_gate $name [dict get $leaf_gate $leaf_name]
  dict set flop_centre $name [centre $inst]
}

# ----------------------------------------------------------------------------
# Chain figures
# ----------------------------------------------------------------------------

# Hops between consecutive flops that change leaf or gate, and the Manhattan
# length of every hop, flop to flop and with the port buffers
proc chain_figures {block chains} {
  global flop_leaf flop_gate flop_centre
  set units [$block getDbUnitsPerMicron]
  set hops 0
  set across_leaves 0
  set across_gates 0
  set length 0
  set port_length 0
  set index 0
  foreach names $chains {
    set previous ""
    foreach name $names {
      if {$previous ne ""} {
        incr hops
        if {[dict get $flop_leaf $name] ne [dict get $flop_leaf $previous]} {
          incr across_leaves
        }
        if {[dict get $flop_gate $name] ne [dict get $flop_gate $previous]} {
          incr across_gates
        }
        lassign [dict get $flop_centre $previous] x0 y0
        lassign [dict get $flop_centre $name] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $name
    }
    lassign [centre [$block findInst "scan_in_buffer_$index"]] xi yi
    lassign [centre [$block findInst "scan_out_buffer_$index"]] xo yo
    lassign [dict get $flop_centre [lindex $names 0]] x0 y0
    lassign [dict get $flop_centre [lindex $names end]] x1 y1
    incr port_length [expr {abs($x0 - $xi) + abs($y0 - $yi) + abs($xo - $x1) + abs($yo - $y1)}]
    incr index
  }
  return [list $hops $across_leaves $across_gates \
    [expr {double($length) / $units}] [expr {double($length + $port_length) / $units}]]
}

# ----------------------------------------------------------------------------
# Ordering by nearest neighbour
# ----------------------------------------------------------------------------

# A unit is one flop, or a synchronizer's two stages, as
# {entry_x entry_y exit_x exit_y names}. Inside a leaf each step takes the
# nearest unit left.
proc walk_units {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_gap -1
    set index 0
    foreach unit $units {
      set gap [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set x [lindex $unit 2]
    set y [lindex $unit 3]
  }
  return [list $order $x $y]
}

proc units_box {units} {
  set xs [concat [lmap unit $units {lindex $unit 0}] [lmap unit $units {lindex $unit 2}]]
  set ys [concat [lmap unit $units {lindex $unit 1}] [lmap unit $units {lindex $unit 3}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Every leaf is walked whole. The next leaf is the nearest one left, where
# a leaf under another gate counts the penalty on top of its distance, so
# the walk finishes a gate before it leaves it unless that costs more wire.
proc walk_leaves {units x y penalty} {
  global flop_leaf flop_gate
  set by_leaf [dict create]
  foreach unit $units {
    dict lappend by_leaf [dict get $flop_leaf [lindex $unit 4 0]] $unit
  }
  set leaves {}
  dict for {leaf members} $by_leaf {
    lappend leaves [list [dict get $flop_gate [lindex $members 0 4 0]] [units_box $members] $members]
  }
  set gate ""
  set order {}
  while {[llength $leaves]} {
    set best 0
    set best_cost -1
    set index 0
    foreach leaf $leaves {
      lassign [lindex $leaf 1] x0 y0 x1 y1
      set cost [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {[lindex $leaf 0] ne $gate} {
        set cost [expr {$cost + $penalty}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set leaf [lindex $leaves $best]
    set leaves [lreplace $leaves $best $best]
    set gate [lindex $leaf 0]
    lassign [walk_units [lindex $leaf 2] $x $y] inner x y
    lappend order {*}$inner
  }
  return [list $order $x $y]
}

# ----------------------------------------------------------------------------
# Dead scan buffers
# ----------------------------------------------------------------------------

# Nets left without loads lose their buffer drivers, hold delay cells
# included, back to the first net that still has a load. The scan input
# port buffers are kept for the new chain heads.
proc remove_dead_scan_nets {block names} {
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![is_single_input [[$inst getMaster] getName]]} continue
      if {[string match "scan_in_buffer_*" [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$input ne "NULL"} {
        lappend names [$input getName]
      }
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------

set restitch_start [clock milliseconds]
set block [ord::get_db_block]
set chain_count 8

set old_chains {}
set old_lockups {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names {}
  foreach element [trace_chain $block $chain] {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      lappend old_lockups $inst
      continue
    }
    note_flop $inst
    lappend names [$inst getName]
  }
  incr chained [llength $names]
  lappend old_chains $names
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "the chains hold $chained of $scan_flops scan flops"
}
set figures_before [chain_figures $block $old_chains]

# ----------------------------------------------------------------------------
# Units by clock
# ----------------------------------------------------------------------------

# The second stage of a synchronizer stays right behind its first stage, so
# no chain can end on a first stage.
set second_of [dict create]
set seconds [dict create]
foreach names $old_chains {
  foreach name $names {
    if {![regexp {^(.*)/first_stage(.*)$} $name -> parent bit]} continue
    set inst [$block findInst $name]
    foreach next [registers_fed_by [[$inst findITerm QN] getNet]] {
      if {[string match "$parent/data_out*" [$next getName]]} {
        dict set second_of $name [$next getName]
        dict set seconds [$next getName] 1
      }
    }
  }
}

set compute_units {}
set fabric_units {}
set flop_domain [dict create]
foreach names $old_chains {
  foreach name $names {
    if {[dict exists $seconds $name]} continue
    set members [list $name]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lassign [dict get $flop_centre [lindex $members 0]] entry_x entry_y
    lassign [dict get $flop_centre [lindex $members end]] exit_x exit_y
    set unit [list $entry_x $entry_y $exit_x $exit_y $members]
    set root [clock_root [[$block findInst $name] findITerm CLK]]
    foreach member $members {
      dict set flop_domain $member $root
    }
    switch -- $root {
      clk     { lappend compute_units $unit }
      hclk    { lappend fabric_units $unit }
      default { error "scan flop $name has no clock port behind it ($root)" }
    }
  }
}

# ----------------------------------------------------------------------------
# Order along leaves and gates
# ----------------------------------------------------------------------------

# One walk through the compute leaves from the south-west corner of the
# core, and one through the fabric leaves. A leaf under another gate counts
# 5 um more than its distance. On the tree of the first trial this halved
# the hops between gates (1,321 to 630) for 0.5% more scan wire.
set units [$block getDbUnitsPerMicron]
set gate_penalty [expr {round(5.0 * $units)}]
set core [$block getCoreArea]
lassign [walk_leaves $compute_units [$core xMin] [$core yMin] $gate_penalty] compute_order
set fabric_order {}
if {[llength $fabric_units]} {
  lassign [units_box $fabric_units] fabric_x fabric_y
  lassign [walk_leaves $fabric_units $fabric_x $fabric_y $gate_penalty] fabric_order
}

# Chain lengths balanced to within the floorplan check's spread
set total $scan_flops
set allowed_spread [expr {max(2, int(ceil(0.01 * $total / $chain_count)))}]
set window [expr {max(0, ($allowed_spread - 1) / 4)}]
set ideal_cuts {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend ideal_cuts [expr {($chain * $total) / $chain_count}]
}

# The fabric segment goes into the compute walk at the hop where it adds
# the least wire, clear of every chain cut so that the chains start and end
# on clk.
set sequence $compute_order
if {[llength $fabric_order]} {
  set fabric_length 0
  foreach unit $fabric_order {
    incr fabric_length [llength [lindex $unit 4]]
  }
  set reversed [lreverse $fabric_order]
  set best_cost -1
  set position 0
  set count 0
  foreach before [lrange $compute_order 0 end-1] after [lrange $compute_order 1 end] {
    incr position
    incr count [llength [lindex $before 4]]
    set clear 1
    foreach cut $ideal_cuts {
      if {$cut + $window + 1 >= $count && $cut - $window - 1 <= $count + $fabric_length} {
        set clear 0
      }
    }
    if {!$clear} continue
    set direct [expr {abs([lindex $after 0] - [lindex $before 2]) + abs([lindex $after 1] - [lindex $before 3])}]
    foreach candidate [list $fabric_order $reversed] {
      set head [lindex $candidate 0]
      set tail [lindex $candidate end]
      set cost [expr {abs([lindex $head 0] - [lindex $before 2]) + abs([lindex $head 1] - [lindex $before 3])
                      + abs([lindex $after 0] - [lindex $tail 2]) + abs([lindex $after 1] - [lindex $tail 3])
                      - $direct}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best_position $position
        set best_order $candidate
      }
    }
  }
  if {$best_cost < 0} {
    error "no place in the compute walk for the fabric registers"
  }
  set sequence [concat [lrange $compute_order 0 [expr {$best_position - 1}]] $best_order \
    [lrange $compute_order $best_position end]]
}

# Each cut goes within the window of its ideal place, at a change of gate
# if there is one, else at a change of leaf, else nearest the ideal.
set boundaries {}
set count 0
set position 0
foreach before [lrange $sequence 0 end-1] after [lrange $sequence 1 end] {
  incr position
  incr count [llength [lindex $before 4]]
  set tail [lindex $before 4 end]
  set head [lindex $after 4 0]
  if {[dict get $flop_domain $tail] ne "clk" || [dict get $flop_domain $head] ne "clk"} continue
  if {[dict get $flop_gate $tail] ne [dict get $flop_gate $head]} {
    set rank 0
  } elseif {[dict get $flop_leaf $tail] ne [dict get $flop_leaf $head]} {
    set rank 1
  } else {
    set rank 2
  }
  lappend boundaries [list $count $position $rank]
}
set cuts {}
foreach ideal $ideal_cuts {
  set best {}
  foreach boundary $boundaries {
    lassign $boundary count position rank
    set offset [expr {abs($count - $ideal)}]
    if {$offset > $window} continue
    if {$best eq "" || $rank < [lindex $best 2] || ($rank == [lindex $best 2] && $offset < [lindex $best 3])} {
      set best [list $count $position $rank $offset]
    }
  }
  if {$best eq ""} {
    error "no chain cut within $window flops of position $ideal"
  }
  lappend cuts [lindex $best 1]
}

set new_chains {}
set start 0
foreach end [concat $cuts [llength $sequence]] {
  set names {}
  foreach unit [lrange $sequence $start [expr {$end - 1}]] {
    lappend names {*}[lindex $unit 4]
  }
  lappend new_chains $names
  set start $end
}
set lengths [lmap names $new_chains {llength $names}]
foreach names $new_chains {
  dict for {first second} $second_of {
    set position [lsearch -exact $names $first]
    if {$position >= 0 && [lindex $names [expr {$position + 1}]] ne $second} {
      error "synchronizer stage $second does not follow $first"
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $allowed_spread} {
  error "chain lengths $lengths spread $spread, at most $allowed_spread"
}

# ----------------------------------------------------------------------------
# Old links off
# ----------------------------------------------------------------------------

set loose_nets {}
foreach names $old_chains {
  foreach name $names {
    set iterm [[$block findInst $name] findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend loose_nets [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
}
foreach latch $old_lockups {
  foreach pin {D Q} {
    set net [[$latch findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend loose_nets [$net getName]
    }
  }
  odb::dbInst_destroy $latch
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set iterm [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    lappend loose_nets [[$iterm getNet] getName]
  }
  $iterm disconnect
}
set removed_buffers [remove_dead_scan_nets $block $loose_nets]

# ----------------------------------------------------------------------------
# New links
# ----------------------------------------------------------------------------

set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap name [lindex $new_chains $chain] {$block findInst $name}]
  set first [lindex $members 0]
  set last  [lindex $members end]
  foreach end [list $first $last] {
    if {[clock_root [$end findITerm CLK]] ne "clk"} {
      error "chain $chain does not start and end on the compute clock"
    }
  }
  [$first findITerm SI] connect [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]

  set previous $first
  set previous_domain clk
  foreach inst [lrange $members 1 end] {
    set domain [clock_root [$inst findITerm CLK]]
    set from_net [[$previous findITerm QN] getNet]
    if {$from_net eq "NULL"} {
      set from_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
      [$previous findITerm QN] connect $from_net
    }
    if {$domain ne $previous_domain} {
      # Lockup latch on the launching clock, open while it is low, so the
      # capture on the other clock sees the data half a period later. The
      # latches are new instances, so the constraints must be read again
      # for their functional-mode exceptions. The latch closes on the
      # falling edge, which reached a trial's latch 21 ps after the rising
      # edge reached the flops of its leaf at SS, so it hangs one buffer
      # above that leaf, beside the launching flop.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      set latch_clock [[$previous findITerm CLK] getNet]
      set leaf_driver [net_driver $latch_clock]
      if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        set latch_clock [[[$leaf_driver getInst] findITerm A] getNet]
      }
      [$latch findITerm CLK] connect $latch_clock
      [$latch findITerm D] connect $from_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[centre $previous]
      $latch setPlacementStatus PLACED
      [$inst findITerm SI] connect $latch_net
      incr lockups
    } else {
      [$inst findITerm SI] connect $from_net
    }
    set previous $inst
    set previous_domain $domain
  }

  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    [$last findITerm QN] connect $tail_net
  }
  [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $tail_net
  lappend report [list $chain [llength $members] [$first getName] [$last getName]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set figures_after [chain_figures $block $new_chains]
set restitch_seconds [expr {([clock milliseconds] - $restitch_start) / 1000.0}]

set channel [open $report_dir/6_1_cts.scan.rpt w]
puts $channel [format "%-6s %-7s %-50s %s" chain length first last]
foreach row $report {
  puts $channel [format "%-6s %-7s %-50s %s" {*}$row]
}
puts $channel "lockup_latches $lockups"
puts $channel "synchronizer_pairs [dict size $second_of]"
close $channel

set channel [open $report_dir/6_1_cts.restitch.rpt w]
puts $channel [format "%-24s %12s %12s" figure before after]
foreach label {hops hops_across_leaves hops_across_gates scan_wire_um scan_wire_with_ports_um} \
    before $figures_before after $figures_after {
  if {[string match *_um $label]} {
    puts $channel [format "%-24s %12.1f %12.1f" $label $before $after]
  } else {
    puts $channel [format "%-24s %12d %12d" $label $before $after]
  }
}
puts $channel [format "%-24s %12d %12d" lockup_latches [llength $old_lockups] $lockups]
puts $channel [format "%-24s %12s %12s" chain_lengths \
  [join [lmap names $old_chains {llength $names}] ,] [join $lengths ,]]
puts $channel [format "%-24s %12s %12d" scan_buffers_removed - $removed_buffers]
puts $channel [format "%-24s %12s %12.1f" runtime_s - $restitch_seconds]
close $channel

puts "RESTITCH before hops [lindex $figures_before 0] across_leaves [lindex $figures_before 1]\
  across_gates [lindex $figures_before 2] wire_um [format %.1f [lindex $figures_before 3]]"
puts "RESTITCH after  hops [lindex $figures_after 0] across_leaves [lindex $figures_after 1]\
  across_gates [lindex $figures_after 2] wire_um [format %.1f [lindex $figures_after 3]]"
puts "RESTITCH lockups $lockups removed_buffers $removed_buffers lengths $lengths\
  runtime_s [format %.1f $restitch_seconds]"
