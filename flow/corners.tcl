# ============================================================================
# corners.tcl  Slow and fast corners for the stages after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

proc corner_libraries {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set names {}
  foreach vt {LVT SLVT} {
    lappend names \
      AO_${vt}_${tag}_nldm_211120.lib.gz \
      INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz \
      SEQ_${vt}_${tag}_nldm_220123.lib \
      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }

  # RVT only for the SDC's port driver, which repair never uses
  lappend names INVBUF_RVT_${tag}_nldm_220122.lib.gz

  set files [lmap name $names {file join $::lib_dir asap7sc7p5t_$name}]

  # The SRAM has one typical view, which serves both corners under the
  # SDC's 10% derate.
  lappend files $::lib_dir/fakeram_256x64.lib
  return $files
}

proc read_corner_libraries {corners} {
  suppress_message STA 1212
  foreach lef $::lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 (19 ohm/um), so the clock estimate follows M5. The platform RC file
# that read_constraints sources resets it, so this follows every read.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_clock_wire_rc
}

# The SDC counts each output budget from a reference register's clock
# arrival (at_mean_arrival), and the timer takes that register's own derated
# arrival. The views and their check count it from the mean register
# arrival as a plain latency, as a chip integrator reads the views. In
# run 16 the reference left img_ready 34 ps more in the flat block than in
# the views, so setup repair kept its launching flop at LVT and the slow
# view missed the budget by 0.3 ps. For setup repair the outputs are
# therefore budgeted as the view check does: late from the slow corner's
# mean arrival and early from the fast corner's. The timer keeps one output
# delay a pin and clock edge, so these replace the SDC's; read_tree_constraints
# puts the SDC's back, and the flow calls it before hold repair. The views,
# their check and sign-off read the SDC as it is.
proc use_mean_output_budgets {} {
  rename ::sta::set_output_delay_cmd ::flow_set_output_delay_cmd
  set ::flow_referenced_outputs {}
  proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    if {$reference ne "NULL"} {
      lappend ::flow_referenced_outputs [list $pin $edge $clock $clock_edge $side $delay]
    }
    ::flow_set_output_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
  try {
    read_tree_constraints
  } finally {
    rename ::sta::set_output_delay_cmd {}
    rename ::flow_set_output_delay_cmd ::sta::set_output_delay_cmd
  }
  if {![llength $::flow_referenced_outputs]} {
    error "use_mean_output_budgets: the SDC gave no output budget with a reference register"
  }
  set means {}
  set counts {}
  foreach record $::flow_referenced_outputs {
    lassign $record pin edge clock clock_edge side delay
    set name [sta::get_name $clock]
    if {![dict exists $means $name]} {
      foreach corner {slow fast} {
        dict set means $name $corner [sta::time_ui_sta [mean_clock_arrival $name $corner]]
      }
    }
    if {$side ni {max min}} {
      error "use_mean_output_budgets: [sta::get_full_name $pin] has a $side output delay; the SDC sets -max and -min apart"
    }
    set corner [dict get {max slow min fast} $side]
    set add [dict exists $counts $name [sta::get_full_name $pin]]
    ::sta::set_output_delay_cmd $pin $edge $clock $clock_edge NULL 0 0 $side $add \
      [expr {$delay - [dict get $means $name $corner]}]
    dict set counts $name [sta::get_full_name $pin] 1
  }
  dict for {name corners} $means {
    puts [format "FLOW: %d outputs of %s budgeted from its mean arrival, %.1f ps at slow and %.1f ps at fast" \
      [dict size [dict get $counts $name]] $name \
      [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
}

proc load_corner_stage {input corners} {
  read_corner_libraries $corners
  read_db $input
  read_tree_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Reports at every corner
# ----------------------------------------------------------------------------

proc report_corner_summary {stage} {
  set channel [open $::report_dir/$stage.corners.rpt w]
  puts $channel [format "%-8s %-6s %10s %12s %10s" corner check wns_ps tns_ps violations]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst 0.0
      set total 0.0
      set count 0
      set paths [find_timing_paths -scenes $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      puts $channel [format "%-8s %-6s %10.1f %12.1f %10d" $corner $check $worst $total $count]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Hold repair with the delay cells
# ----------------------------------------------------------------------------

# The platform's list keeps the HB delay cells out with every *xp* cell. A
# BUFx2 gives about 15 ps at the fast corner, so each hold path took several
# of them: run 3 added 10,326 hold buffers, mostly on scan-in pins. The
# delay cells are freed for hold repair alone and barred again after it.
set hold_delay_cells {}
foreach flavour $vt_flavours {
  foreach size {1 2 3 4} {
    lappend hold_delay_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}

proc repair_hold_with_delay_cells {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $::hold_delay_cells
}
