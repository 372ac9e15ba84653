# ============================================================================
# eco_swap.tcl  Footprint-preserving ECO: LVT and SLVT swaps on a routed block
# ============================================================================

# Sourced by eco.tcl with the routed database and its extracted parasitics
# loaded at the slow and fast corners. Every change is a replace_cell between
# the _L and _SL masters of one cell, which have the same size and the same
# pin shapes, so placement and wiring stay as routed.
#
# Setup and slew passes take cells to SLVT; the hold pass takes cells back
# to LVT where the setup slack through them allows it. A cell that a hold
# pass has slowed is never sped up again, so the passes cannot undo each
# other. Flip-flops, latches, clock gates and clock-tree cells are left as
# they are, so that no register's clock or clock-to-output changes.

set ::eco_swapped {}
set ::eco_held    [dict create]

# Setup slack that a cell must keep before a hold pass slows it (ps): an
# LVT cell is about 3 to 8 ps slower than its SLVT twin at the slow corner.
set ::eco_hold_setup_reserve 20.0

# Slew limit of the libraries and the SDC (ps)
set ::eco_slew_limit 320.0

proc eco_flavour_twin {master_name to} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem flavour]} {
    return ""
  }
  if {$flavour eq $to} {
    return ""
  }
  set twin $stem$to
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Instances that may change flavour: combinational data-path cells only
proc eco_swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc eco_swap {cell to} {
  set inst [sta::sta_to_db_inst $cell]
  set twin [eco_flavour_twin [[$inst getMaster] getName] $to]
  if {$twin eq ""} {
    return 0
  }
  set name [$inst getName]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  if {[[$inst getMaster] getName] ne $twin} {
    error "replace_cell left $name as [[$inst getMaster] getName], not $twin"
  }
  lappend ::eco_swapped "$name $to"
  return 1
}

# Cells driving the points of a timing path (STA instances)
proc eco_path_cells {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend found [get_cells -of_objects $pin]
  }
  return $found
}

proc eco_failing_paths {corner side} {
  return [find_timing_paths -scenes $corner -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

# Cells on the failing paths of one corner and side, gathered before any
# query or swap: a timing update frees the path ends that find_timing_paths
# returned, and reading one afterwards crashes OpenSTA.
proc eco_failing_cells {corner side} {
  set cells {}
  foreach path [eco_failing_paths $corner $side] {
    lappend cells {*}[eco_path_cells $path]
  }
  return $cells
}

# One setup pass: every swappable LVT cell on a failing slow-corner path
proc eco_setup_pass {} {
  set count 0
  foreach cell [eco_failing_cells slow max] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $::eco_held [$inst getName]]} continue
    if {![eco_swappable $inst]} continue
    incr count [eco_swap $cell SL]
  }
  return $count
}

# One slew pass: the LVT driver of every input pin over the slew limit
proc eco_slew_pass {} {
  set count 0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::eco_slew_limit} continue
    incr over
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[get_property $driver is_port]} continue
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $::eco_held [$inst getName]]} continue
      if {![eco_swappable $inst]} continue
      incr count [eco_swap $cell SL]
    }
  }
  puts "ECO slew pass: $over input pins over [format %.0f $::eco_slew_limit] ps, $count drivers to SLVT"
  return $count
}

# One hold pass: SLVT cells on failing hold paths, at either corner, go to
# LVT where their output keeps the setup reserve
proc eco_hold_pass {} {
  set count 0
  set candidates {}
  set on_paths 0
  foreach corner {fast slow} {
    foreach cell [eco_failing_cells $corner min] {
      incr on_paths
      set inst [sta::sta_to_db_inst $cell]
      if {![eco_swappable $inst]} continue
      if {[eco_flavour_twin [[$inst getMaster] getName] L] eq ""} continue
      lappend candidates $cell
    }
  }
  foreach cell $candidates {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $::eco_held [$inst getName]]} continue
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst < $::eco_hold_setup_reserve} continue
    dict set ::eco_held [$inst getName] 1
    incr count [eco_swap $cell L]
  }
  puts "ECO hold pass: $on_paths cells on failing hold paths, [llength $candidates] of them SLVT and swappable, $count to LVT"
  return $count
}

proc eco_swap_all {} {
  for {set round 1} {$round <= 6} {incr round} {
    set setup [eco_setup_pass]
    set slew  [eco_slew_pass]
    set hold  [eco_hold_pass]
    puts "ECO swap round $round: $setup to SLVT for setup, $slew for slew, $hold to LVT for hold;\
      [misses] corner and side(s) missing timing, [electrical_misses] slew or load misses"
    if {$setup + $slew + $hold == 0} {
      break
    }
  }
  set channel [open $::report_dir/6_4_eco.swaps.rpt w]
  puts $channel "# instance flavour (SL: to SLVT, L: to LVT), in the order made"
  foreach line $::eco_swapped {
    puts $channel $line
  }
  close $channel
}
