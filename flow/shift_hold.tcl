# ============================================================================
# shift_hold.tcl  Scan shift hold at both corners after a stage
# ============================================================================

# SHIFT_STAGE names the database, SHIFT_PARASITICS the wire model
# (placement, global_routing or spef) and SHIFT_HOLD_MARGIN the repair target
# in ps. With no margin given the stage is reported and left unchanged.
source [file join [file dirname [info script]] corners.tcl]

set stage       $::env(SHIFT_STAGE)
set parasitics  $::env(SHIFT_PARASITICS)
set hold_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : ""}]

if {[lsearch -glob $sdc_files *shift.sdc] < 0} {
  error "SDC_FILES must hold the shift constraints, not $sdc_files"
}
if {$parasitics ni {placement global_routing spef}} {
  error "SHIFT_PARASITICS takes placement, global_routing or spef, not $parasitics"
}

read_corner_libraries {slow fast}
read_db $build_dir/$stage.odb

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# The ICG cells take scan_en on SE. Held at 1 there, OpenSTA keeps only the
# cell's falling arc to GCLK (the rising one is the unconditional arc, which
# a true condition disables), so every register behind a gate loses its
# clock and its shift hold check. A constant 0 on each gate's own SE pin
# overrides the 1 from the port and, with ENA free, passes both edges. It is
# set ahead of the SDC, whose port budgets count from the mean arrival over
# every register, gated ones included.
suppress_message STA 1521
set gate_enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_case_analysis 0 $gate_enables
puts "SHIFT gate_enables [llength $gate_enables]"

read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$stage.spef
    }
  }
}

# ----------------------------------------------------------------------------
# Hold at every register data and scan input
# ----------------------------------------------------------------------------

set scan_flops      [get_cells -hierarchical * -filter "ref_name =~ SDF*"]
set register_inputs [get_pins -of_objects $scan_flops -filter "name == D || name == SI"]

proc report_shift_hold {name} {
  set channel [open $::report_dir/$name.shift_hold.rpt w]
  puts $channel [format "%-8s %-4s %8s %8s %10s %10s" corner pin flops timed worst_ps violations]
  set worst_all 1e9
  set untimed 0
  foreach corner {slow fast} {
    set paths [find_timing_paths -scenes $corner -path_delay min -to $::register_inputs \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach pin {D SI} {
      set timed($pin) 0
      set worst($pin) 1e9
      set violations($pin) 0
    }
    foreach path $paths {
      set pin [get_property [get_property $path endpoint] lib_pin_name]
      set slack [get_property $path slack]
      incr timed($pin)
      set worst($pin) [expr {min($worst($pin), $slack)}]
      if {$slack < 0} {
        incr violations($pin)
      }
    }
    foreach pin {D SI} {
      puts $channel [format "%-8s %-4s %8d %8d %10.1f %10d" $corner $pin \
        [llength $::scan_flops] $timed($pin) $worst($pin) $violations($pin)]
      set worst_all [expr {min($worst_all, $worst($pin))}]
    }
    incr untimed [expr {[llength $::scan_flops] - $timed(SI)}]
  }

  # Worst ends of each clock at the fast corner
  puts $channel ""
  foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    puts $channel [format "%10.1f  %s <- %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $channel
  puts "SHIFT $name worst hold $worst_all ps"

  # Every scan input must carry a shift hold check at both corners
  if {$untimed} {
    error "SHIFT $name has $untimed scan inputs without a hold check"
  }
  return $worst_all
}

set worst [report_shift_hold $stage]

# ----------------------------------------------------------------------------
# Repair below the margin
# ----------------------------------------------------------------------------

if {$hold_margin eq "" || $worst >= $hold_margin} {
  puts "SHIFT $stage unchanged"
} elseif {$parasitics eq "spef"} {
  error "SHIFT $stage misses the hold margin on extracted parasitics; no repair on a routed database"
} else {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  repair_hold_with_delay_cells $hold_margin
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental \
      -congestion_report_file $report_dir/$stage.congestion_after_shift.rpt
  }
  check_placement -verbose

  write_db $build_dir/$stage.odb

  estimate_parasitics -$parasitics
  report_shift_hold ${stage}_repaired
}
