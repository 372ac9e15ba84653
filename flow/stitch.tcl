# ============================================================================
# stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_single_input {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# The clock port behind a register clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_single_input $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Registers whose D pin a net reaches directly or through one buffer or inverter
proc registers_fed_by {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $master_name] && $pin eq "D"} {
      lappend found $inst
    } elseif {[is_single_input $master_name] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      foreach next_iterm [$next getITerms] {
        set next_inst [$next_iterm getInst]
        if {[regexp {^SDFH} [[$next_inst getMaster] getName]] && [[$next_iterm getMTerm] getName] eq "D"} {
          lappend found $next_inst
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and ties left driving nothing, back to the first cell with a load
proc remove_dead_drivers {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine through bands of five micrometres, west to east and back
proc serpentine {flops units} {
  set band [expr {5 * $units}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  # Registers by clock
  set compute_flops {}
  set fabric_flops  {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk     { lappend compute_flops $inst }
      hclk    { lappend fabric_flops $inst }
      default { error "scan flop [$inst getName] has no clock port behind it ($root)" }
    }
  }

  # Synchronizer pairs: the second stage always follows the first
  set second_of [dict create]
  foreach inst [concat $compute_flops $fabric_flops] {
    set name [$inst getName]
    if {![regexp {^(.*)/first_stage(.*)\$} $name -> parent bit]} continue
    foreach next [registers_fed_by [[$inst findITerm QN] getNet]] {
      if {[string match "$parent/data_out*" [$next getName]]} {
        dict set second_of $name $next
      }
    }
  }
  set seconds [dict values $second_of]

  # Chain lengths, balanced to within one register
  set total [expr {[llength $compute_flops] + [llength $fabric_flops]}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  }

  # Vertical strips of compute registers, west to east; the fabric
  # registers sit at the east edge, so they join the last chain in its middle
  set keyed {}
  foreach inst $compute_flops {
    if {$inst in $seconds} continue
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set fabric_firsts {}
  foreach inst $fabric_flops {
    if {$inst ni $seconds} {
      lappend fabric_firsts $inst
    }
  }
  set fabric_order [serpentine $fabric_firsts $units]

  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [lindex $lengths $chain]
    if {$chain == $chain_count - 1} {
      set members [serpentine [lrange $ordered $start end] $units]
      set half [expr {[llength $members] / 2}]
      set members [concat [lrange $members 0 [expr {$half - 1}]] $fabric_order [lrange $members $half end]]
    } else {
      set strip [lrange $ordered $start [expr {$start + $wanted - 1}]]
      set members [serpentine $strip $units]
    }
    incr start [llength [lrange $ordered $start [expr {$start + $wanted - 1}]]]
    lappend chains $members
  }

  # Second stages go right behind their first stage
  set placed_chains {}
  foreach members $chains {
    set with_seconds {}
    foreach inst $members {
      lappend with_seconds $inst
      if {[dict exists $second_of [$inst getName]]} {
        lappend with_seconds [dict get $second_of [$inst getName]]
      }
    }
    lappend placed_chains $with_seconds
  }
  set chains $placed_chains

  # The RTL ties every scan output to one constant, and buffer removal leaves
  # the eight ports on a single net. Each port gets a net of its own.
  set constant_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend constant_nets $net
      $bterm disconnect
    }
  }
  foreach net [lsort -unique $constant_nets] {
    $net rename "scan_out_constant_[$net getId]"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$block findBTerm "scan_out\[$chain\]"] connect $net
  }
  remove_dead_drivers [lsort -unique $constant_nets]

  # Connections
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set lockups 0
  set report {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set first [lindex $members 0]
    set last  [lindex $members end]
    foreach end [list $first $last] {
      if {[clock_root [$end findITerm CLK]] ne "clk"} {
        error "chain $chain does not start and end on the compute clock"
      }
    }

    # Scan input through a port buffer
    set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $scan_in_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[port_centre $block "scan_in\[$chain\]"]
    $buffer setPlacementStatus PLACED
    [$first findITerm SI] connect $buffered

    set previous $first
    set previous_domain [clock_root [$first findITerm CLK]]
    foreach inst [lrange $members 1 end] {
      set domain [clock_root [$inst findITerm CLK]]
      set from_net [[$previous findITerm QN] getNet]
      if {$from_net eq "NULL"} {
        set from_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
        [$previous findITerm QN] connect $from_net
      }
      if {$domain ne $previous_domain} {
        # Lockup latch on the launching clock, open while it is low, so the
        # capture on the other clock sees the data half a period later.
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $from_net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[centre $inst]
        $latch setPlacementStatus PLACED
        [$inst findITerm SI] connect $latch_net
        incr lockups
      } else {
        [$inst findITerm SI] connect $from_net
      }
      set previous $inst
      set previous_domain $domain
    }

    # Scan output through a port buffer of its own
    set scan_out_net [$block findNet "scan_out\[$chain\]"]
    set tail_net [[$last findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
      [$last findITerm QN] connect $tail_net
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm Y] connect $scan_out_net
    [$out_buffer findITerm A] connect $tail_net
    $out_buffer setLocation {*}[port_centre $block "scan_out\[$chain\]"]
    $out_buffer setPlacementStatus PLACED

    lappend report [list $chain [llength $members] [$first getName] [$last getName]]
  }

  return [list $report $lockups [dict size $second_of]]
}
