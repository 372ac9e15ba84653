# ============================================================================
# clock_balance.tcl  Trim and pad the clk tree's branches after CTS
# ============================================================================

# The tree builder balances the clock gates against the ungated registers
# with chains of delay buffers sized from its own estimates. With the flow's
# wire model those chains overshoot (run 8: 0 to 4 above the gates, 5 above
# every ungated leaf, 87.6 ps of skew at SS), so the branches are balanced
# again here from the arrivals at their registers.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set balance_clock      clk
set balance_scene      slow
set balance_passes     3

# Pads come in two flavours of BUFx2, about 23.5 and 19.5 ps at SS on the
# trial trees, so a branch lands nearer its target than with one flavour.
set balance_pad_cells  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set pad_steps          [dict create BUFx2_ASAP7_75t_L 23.5 BUFx2_ASAP7_75t_SL 19.5]

# The specification's limit is a mean of 350 ps at SS on the extracted
# layout. Run 14's extracted mean came out 13.9 ps below this stage's
# estimate (327.8 against 341.7 ps), and the pads land about 4 ps above the
# plan, so the plan may reach 350 ps here. The higher target pads the early
# branches further towards the late ones, which no pad can bring forward.
set balance_mean_limit 350.0

set block [ord::get_db_block]
set balance_start [clock seconds]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock latency at a pin by scene, in ps, midway between the early and the
# late path as the port budgets count it. A sink is measured at its active
# edge, which is the falling one for the scan lockup latches.
proc clock_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark] && $name eq $clock} {
        set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend found $scene [expr {([$path arrival] - $source) * 1e12}]
      }
    }
    $paths finish
  }
  set arrivals {}
  foreach scene [sta::scenes] {
    if {![dict exists $found $scene]} {
      error "clock_balance: no propagated $clock arrival at [get_full_name $pin] in scene $scene"
    }
    set values [dict get $found $scene]
    dict set arrivals $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrivals
}

proc arrival_at {pin clock scene} {
  return [dict get [clock_arrivals $pin $clock] $scene]
}

# Register and latch clock pins of a clock, without the SRAMs and the clock
# gates. The scan lockup latches count, because the skew limit counts them.
# The edits below leave the registers as they are, so the list is found once.
set clock_sink_lists {}
proc clock_sinks {clock} {
  global clock_sink_lists
  if {[dict exists $clock_sink_lists $clock]} {
    return [dict get $clock_sink_lists $clock]
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[clock_root [$inst findITerm [get_property $pin lib_pin_name]]] ne $clock} continue
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "clock_balance: clock $clock reaches no register"
  }
  dict set clock_sink_lists $clock $sinks
  return $sinks
}

# Minimum, mean, maximum and skew by scene, in ps. The path iterators read
# stale arrivals unless a timing update has run, which worst_slack forces.
proc clock_spread {clock} {
  worst_slack -max
  set values {}
  foreach pin [clock_sinks $clock] {
    dict for {scene arrival} [clock_arrivals $pin $clock] {
      dict lappend values $scene $arrival
    }
  }
  set spread {}
  dict for {scene list} $values {
    set low  [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    dict set spread $scene [list [llength $list] $low \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] $high [expr {$high - $low}]]
  }
  return $spread
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Buffers and gates above a clock net, nearest first, with the input pin of
# each
proc tree_chain {net clock} {
  set chain {}
  set inputs {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list $chain $inputs]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master]} {
      set input A
    } else {
      error "clock_balance: [$cell getName] ($master) in the $clock tree"
    }
    lappend chain $cell
    lappend inputs $input
    set net [[$cell findITerm $input] getNet]
  }
  error "clock_balance: no root above clock net [$net getName]"
}

proc is_clock_pad {cell} {
  return [string match clock_pad_* [lindex [split [$cell getName] /] end]]
}

# A buffer that clocks further buffers or gates besides its sinks
proc drives_tree {cell} {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# The leaf above a sink, below its gate where it has one: the nearest buffer
# that is no pad, or the sink itself where that buffer also clocks further
# buffers or gates. CTS hung single registers on upper buffers in run 21,
# and a pad at such a buffer's input delayed every leaf below it too.
# Returns the head, its entry pin and the instances above the entry.
proc sink_leaf {inst pin_name chain stop} {
  set first 0
  while {$first < $stop && [is_clock_pad [lindex $chain $first]]} {
    incr first
  }
  set leaf [lindex $chain $first]
  if {$first < [llength $chain] && ![string match ICG* [[$leaf getMaster] getName]] && ![drives_tree $leaf]} {
    return [list $leaf A [lrange $chain $first+1 end]]
  }
  return [list $inst $pin_name $chain]
}

# Head, entry pin and the instances above it of the branch of a sink
proc sink_branch {inst pin_name chain inputs} {
  set index [lsearch -exact $inputs CLK]
  if {$index >= 0} {
    return [list [lindex $chain $index] CLK [lrange $chain $index+1 end]]
  }
  return [sink_leaf $inst $pin_name $chain [llength $chain]]
}

# A branch is a clock gate with every register below it, a leaf buffer of
# ungated registers, or an ungated register on a buffer that clocks further
# buffers. Delay enters a gated branch at the gate's CLK pin, a leaf at its
# buffer's input and a lone register at its own clock pin. Each branch keeps
# the instances above its entry, root last.
proc clock_branches {block clock scene} {
  set members {}
  set heads {}
  set chains {}
  foreach pin [clock_sinks $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set net [[$inst findITerm $pin_name] getNet]
    if {![dict exists $chains $net]} {
      dict set chains $net [tree_chain $net $clock]
    }
    lassign [dict get $chains $net] chain inputs
    if {![llength $chain]} {
      error "clock_balance: [get_full_name $pin] has no buffer or gate above it"
    }
    lassign [sink_branch $inst $pin_name $chain $inputs] head entry above
    set name [$head getName]
    dict lappend members $name [arrival_at $pin $clock $scene]
    dict set heads $name [list $head $entry $above]
  }

  set branches {}
  foreach name [lsort [dict keys $members]] {
    set values [dict get $members $name]
    lassign [dict get $heads $name] head entry above
    dict set branches $name [dict create head $head entry $entry above $above \
      sinks [llength $values] mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $branches
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Delay buffers that CTS put above the branches (named delaybuf_*), each
# with its own delay and the branches below it, root side first
proc delay_buffers {branches clock scene} {
  set below {}
  set depth {}
  dict for {name branch} $branches {
    set above [dict get $branch above]
    set count [llength $above]
    foreach cell $above {
      incr count -1
      if {![string match delaybuf_* [lindex [split [$cell getName] /] end]]} continue
      dict lappend below [$cell getName] $name
      dict set depth [$cell getName] $count
    }
  }
  set buffers {}
  foreach name [lsort [dict keys $below]] {
    set cell [[ord::get_db_block] findInst $name]
    set input [arrival_at [get_pins $name/A] $clock $scene]
    set delays {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend delays [expr {[arrival_at $load $clock $scene] - $input}]
    }
    lappend buffers [list [dict get $depth $name] $name \
      [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [lsort -unique [dict get $below $name]]]
  }
  return [lsort -integer -index 0 [lsort -index 1 $buffers]]
}

# Pads that bring a branch nearest a delay, as a count per flavour. Negative
# counts take pads off, down to those the branch has. Fewer cells win ties.
proc pad_choice {delay available} {
  global pad_steps
  set long  BUFx2_ASAP7_75t_L
  set short BUFx2_ASAP7_75t_SL
  set long_step  [dict get $pad_steps $long]
  set short_step [dict get $pad_steps $short]
  set best {}
  for {set longs [expr {-[dict get $available $long]}]} {$longs <= 12} {incr longs} {
    for {set shorts [expr {-[dict get $available $short]}]} {$shorts <= 2} {incr shorts} {
      set error [expr {abs($delay - $longs * $long_step - $shorts * $short_step)}]
      set cost [expr {$error + 0.5 * (abs($longs) + abs($shorts))}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $longs $shorts [expr {$longs * $long_step + $shorts * $short_step}]]
      }
    }
  }
  lassign $best cost longs shorts shift
  return [list [dict create $long $longs $short $shorts] $shift]
}

proc no_pads {} {
  global balance_pad_cells
  set none [dict create]
  foreach master $balance_pad_cells {
    dict set none $master 0
  }
  return $none
}

# A branch's own target, with its offset where it has one
proc branch_target {target name} {
  if {[dict exists $::branch_offsets $name]} {
    return [expr {$target + [dict get $::branch_offsets $name]}]
  }
  return $target
}

# Predicted branch means for a target: a delay buffer goes where that brings
# the latest branch below it nearer the target, and each branch then takes
# the pads that bring it nearest the target.
proc plan_for_target {branches buffers target available} {
  set means [dict map {name branch} $branches {dict get $branch mean}]
  set removed {}
  foreach buffer $buffers {
    lassign $buffer depth name delay below
    set latest [tcl::mathfunc::max {*}[lmap branch $below {dict get $means $branch}]]
    if {$latest - $delay / 2 < $target} continue
    foreach branch $below {
      dict set means $branch [expr {[dict get $means $branch] - $delay}]
    }
    lappend removed $name
  }
  set pads {}
  dict for {name mean} $means {
    lassign [pad_choice [expr {[branch_target $target $name] - $mean}] [dict get $available $name]] counts shift
    if {[tcl::mathop::+ {*}[lmap count [dict values $counts] {expr {abs($count)}}]]} {
      dict set pads $name $counts
      dict set means $name [expr {$mean + $shift}]
    }
  }
  return [list $removed $pads $means]
}

proc predicted_spread {branches means} {
  set total 0.0
  set sinks 0
  dict for {name mean} $means {
    set count [dict get $branches $name sinks]
    set total [expr {$total + $mean * $count}]
    incr sinks $count
  }
  set values [dict values $means]
  return [list [expr {$total / $sinks}] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Loads of the buffer's output move to its input net
proc remove_clock_buffer {block name} {
  set cell [$block findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}


# A chain of pad buffers between a branch's entry pin and its net, beside
# the entry. Each pad gets a name of its own from the running count.
proc pad_branch {block branch count master_name} {
  global pad_serial
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_balance: no LEF master $master_name"
  }
  set head [dict get $branch head]
  set entry [$head findITerm [dict get $branch entry]]
  set box [$head getBBox]
  for {set index 0} {$index < $count} {incr index} {
    incr pad_serial
    set buffer [odb::dbInst_create $block $master clock_pad_$pad_serial]
    set net [odb::dbNet_create $block clock_pad_net_$pad_serial]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$entry getNet]
    $entry disconnect
    $entry connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# The pad buffers in the chain above a branch's entry, nearest first
proc branch_pads {block branch} {
  set head [dict get $branch head]
  set net [[$head findITerm [dict get $branch entry]] getNet]
  set pads {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match clock_pad_* [lindex [split [$cell getName] /] end]]} break
    lappend pads $cell
    set net [[$cell findITerm A] getNet]
  }
  return $pads
}

proc pads_available {block branch} {
  set available [no_pads]
  foreach cell [branch_pads $block $branch] {
    dict incr available [[$cell getMaster] getName]
  }
  return $available
}

# Removes up to count pad buffers of one flavour above a branch's entry
proc unpad_branch {block branch count master_name} {
  set removed 0
  foreach cell [branch_pads $block $branch] {
    if {$removed >= $count} break
    if {[[$cell getMaster] getName] ne $master_name} continue
    remove_clock_buffer $block [$cell getName]
    incr removed
  }
  return $removed
}

proc apply_pads {block branch counts} {
  set changed 0
  dict for {master count} $counts {
    if {$count > 0} {
      pad_branch $block $branch $count $master
      incr changed $count
    } elseif {$count < 0} {
      incr changed [unpad_branch $block $branch [expr {-$count}] $master]
    }
  }
  return $changed
}

proc pad_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [lindex [split [$inst getName] /] end]]} {
      incr count
    }
  }
  return $count
}

# Mean delay of the pad buffers of each flavour, input to load, kept from
# before where a flavour has no pad yet
proc measure_pad_steps {block clock scene} {
  global pad_steps
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_pad_* [lindex [split [$inst getName] /] end]]} continue
    set input [arrival_at [get_pins [$inst getName]/A] $clock $scene]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend delays [[$inst getMaster] getName] [expr {[arrival_at $load $clock $scene] - $input}]
    }
  }
  dict for {master values} $delays {
    dict set pad_steps $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# Leaf buffers below each clock gate, with their sinks' mean arrival
proc gate_leaves {block clock scene} {
  set arrivals [dict create]
  set heads [dict create]
  foreach pin [clock_sinks $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set net [[$inst findITerm $pin_name] getNet]
    lassign [tree_chain $net $clock] chain inputs
    set index [lsearch -exact $inputs CLK]
    if {$index < 0} continue
    set gate [lindex $chain $index]
    lassign [sink_leaf $inst $pin_name $chain $index] leaf entry
    if {$leaf eq $inst && ![drives_tree $gate]} continue
    dict lappend arrivals [$gate getName] [$leaf getName] [arrival_at $pin $clock $scene]
    dict set heads [$leaf getName] [list $leaf $entry]
  }
  set gates [dict create]
  dict for {gate pairs} $arrivals {
    set values [dict create]
    foreach {leaf arrival} $pairs {
      dict lappend values $leaf $arrival
    }
    dict for {leaf list} $values {
      lassign [dict get $heads $leaf] head entry
      dict set gates $gate $leaf [dict create head $head entry $entry \
        mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
    }
  }
  return $gates
}

# Leaves under one gate spread by up to 23 ps at SS in run 14, which no pad
# above the gate can mend. Each leaf is padded up to the latest leaf of its
# gate, counted without the pads it already has.
proc equalize_leaves {block clock scene} {
  global pad_steps
  set changed 0
  dict for {gate leaves} [gate_leaves $block $clock $scene] {
    if {[dict size $leaves] < 2} continue
    set natural [dict create]
    dict for {name leaf} $leaves {
      set padding 0.0
      dict for {master count} [pads_available $block $leaf] {
        set padding [expr {$padding + $count * [dict get $pad_steps $master]}]
      }
      dict set natural $name [expr {[dict get $leaf mean] - $padding}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $natural]]
    dict for {name leaf} $leaves {
      lassign [pad_choice [expr {$latest - [dict get $leaf mean]}] [pads_available $block $leaf]] counts shift
      incr changed [apply_pads $block $leaf $counts]
    }
  }
  return $changed
}

proc report_clock_spread {channel stage} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict for {scene row} [clock_spread $clock] {
      lassign $row sinks low mean high skew
      puts $channel [format "%-8s %-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" \
        $stage $clock $scene $sinks $low $mean $high $skew]
      puts [format "CLOCK_BALANCE %s %s %s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" \
        $stage $clock $scene $sinks $low $mean $high $skew]
    }
  }
}

# The SRAM clocks hang on the register tree and move with it
proc sram_arrival_lines {stage block clock} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {scene arrival} [clock_arrivals [get_pins [$inst getName]/clk] $clock] {
      lappend lines [format "%-8s %-50s %-6s %10.1f" $stage [$inst getName] $scene $arrival]
    }
  }
  return $lines
}

# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Parasitics and edits by stage
# ----------------------------------------------------------------------------

# Pads are legalized before each measurement
proc balance_parasitics {} {
  estimate_parasitics -placement
  worst_slack -max
}

proc edits_end {} {
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

read_tree_constraints
balance_parasitics

set balance_report [open $report_dir/6_1_cts_balance.rpt w]
puts $balance_report [format "%-8s %-8s %-6s %8s %10s %10s %10s %10s" \
  stage clock scene sinks min_ps mean_ps max_ps skew_ps]
report_clock_spread $balance_report before
set sram_before [sram_arrival_lines before $block $balance_clock]
set pads_before [pad_count $block]

# Leaves within their gates first, then the branches
set pad_serial 0
set leaf_pads [equalize_leaves $block $balance_clock $balance_scene]
edits_end
puts "CLOCK_BALANCE leaf_pads_changed $leaf_pads"
balance_parasitics

set branches [clock_branches $block $balance_clock $balance_scene]

# Inputs have a hold budget of 0 ps from the mean arrival, so a late capture
# branch needs delay cells on every bit (run 14: 998 cells on input ports).
# Branches that mostly capture inputs aim early by this much, which keeps
# their registers within the 30 ps port window.
set balance_input_offset_ps -5.0
set timed_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in)} [get_full_name $port]]} continue
  lappend timed_inputs $port
}
set capture [dict create]
foreach pin [get_fanout -from $timed_inputs -flat -endpoints_only -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  dict set capture [get_full_name [get_cells -of_objects $pin]] 1
}
set branch_capture [dict create]
foreach pin [clock_sinks $balance_clock] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set pin_name [get_property $pin lib_pin_name]
  lassign [tree_chain [[$inst findITerm $pin_name] getNet] $balance_clock] chain inputs
  set name [[lindex [sink_branch $inst $pin_name $chain $inputs] 0] getName]
  dict incr branch_capture $name 0
  if {[dict exists $capture [get_full_name [get_cells -of_objects $pin]]]} {
    dict incr branch_capture $name
  }
}
set branch_offsets [dict create]
dict for {name branch} $branches {
  if {[dict exists $branch_capture $name] && 2 * [dict get $branch_capture $name] > [dict get $branch sinks]} {
    dict set branch_offsets $name $balance_input_offset_ps
  }
}
puts "CLOCK_BALANCE input_capture_branches [dict size $branch_offsets] offset_ps $balance_input_offset_ps"

set available [dict create]
dict for {name branch} $branches {
  dict set available $name [pads_available $block $branch]
}
set buffers [delay_buffers $branches $balance_clock $balance_scene]

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

set means [lmap branch [dict values $branches] {dict get $branch mean}]
set best {}
for {set target [expr {int(floor([tcl::mathfunc::min {*}$means]))}]} \
    {$target <= int(ceil([tcl::mathfunc::max {*}$means]))} {incr target} {
  lassign [plan_for_target $branches $buffers $target $available] removed pads predicted
  lassign [predicted_spread $branches $predicted] mean skew
  if {$mean > $balance_mean_limit} continue
  if {![llength $best] || $skew < [lindex $best 1] - 0.05} {
    set best [list $target $skew $mean $removed $pads]
  }
}
if {![llength $best]} {
  error "clock_balance: no target keeps the $balance_clock mean at or below $balance_mean_limit ps"
}
lassign $best target skew mean removed pads
puts [format "CLOCK_BALANCE target_ps %d predicted_mean_ps %.1f predicted_skew_ps %.1f delay_buffers_removed %d branches_padded %d" \
  $target $mean $skew [llength $removed] [dict size $pads]]

# ----------------------------------------------------------------------------
# Trim and pad
# ----------------------------------------------------------------------------

foreach name $removed {
  remove_clock_buffer $block $name
}
dict for {name counts} $pads {
  apply_pads $block [dict get $branches $name] $counts
}

# Later passes measure again and move each branch towards the target with
# the steps that the pads have shown.
for {set pass 1} {$pass < $balance_passes} {incr pass} {
  edits_end
  balance_parasitics
  set measured [clock_branches $block $balance_clock $balance_scene]
  measure_pad_steps $block $balance_clock $balance_scene
  set changed 0
  dict for {name branch} $measured {
    lassign [pad_choice [expr {[branch_target $target $name] - [dict get $branch mean]}] [pads_available $block $branch]] counts shift
    incr changed [apply_pads $block $branch $counts]
  }
  puts [format "CLOCK_BALANCE pass %d pad_steps_ps %s pad_buffers_changed %d" $pass \
    [join [lmap {master step} $pad_steps {format "%s=%.1f" $master $step}]] $changed]
  if {!$changed} break
}
edits_end

# ----------------------------------------------------------------------------
# Late branches in SLVT
# ----------------------------------------------------------------------------

# No pad brings a branch forward, so branches still later than the target
# by more than balance_late_ps take SLVT clock cells from their entry down:
# the gate or leaf buffer and every buffer below it. The flavours share a
# footprint, so nothing moves. A last pass pads what this overshoots.
set balance_late_ps 6.0
proc branch_cells {head} {
  if {![regexp {^(BUF|ICG)} [[$head getMaster] getName]]} {
    return {}
  }
  set cells [list $head]
  set nets [list [[$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} continue
      lappend cells $cell
      lappend nets [[$cell findITerm Y] getNet]
    }
  }
  return $cells
}

balance_parasitics
set measured [clock_branches $block $balance_clock $balance_scene]
set swapped 0
set late_branches 0
dict for {name branch} $measured {
  if {[dict get $branch mean] - [branch_target $target $name] <= $balance_late_ps} continue
  incr late_branches
  foreach cell [branch_cells [dict get $branch head]] {
    set master [[$cell getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} continue
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} continue
    $cell swapMaster $faster_master
    incr swapped
  }
}
puts "CLOCK_BALANCE late_branches $late_branches cells_to_slvt $swapped"
balance_parasitics
set measured [clock_branches $block $balance_clock $balance_scene]
set changed 0
dict for {name branch} $measured {
  lassign [pad_choice [expr {[branch_target $target $name] - [dict get $branch mean]}] [pads_available $block $branch]] counts shift
  incr changed [apply_pads $block $branch $counts]
}
edits_end
puts "CLOCK_BALANCE late pass pad_buffers_changed $changed"

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

balance_parasitics
report_clock_spread $balance_report after

set pads_after [pad_count $block]
puts $balance_report ""
puts $balance_report [format "%-8s %-50s %-6s %10s" stage sram scene arrival_ps]
puts $balance_report [join [concat $sram_before [sram_arrival_lines after $block $balance_clock]] \n]
puts $balance_report ""
puts $balance_report [format "target_ps              %d" $target]
puts $balance_report [format "delay_buffers_removed  %d" [llength $removed]]
puts $balance_report [format "pad_buffers_before     %d" $pads_before]
puts $balance_report [format "pad_buffers_after      %d" $pads_after]
puts $balance_report [format "seconds                %d" [expr {[clock seconds] - $balance_start}]]
close $balance_report
puts "CLOCK_BALANCE delay_buffers_removed [llength $removed] pad_buffers_before $pads_before pad_buffers_after $pads_after seconds [expr {[clock seconds] - $balance_start}]"
