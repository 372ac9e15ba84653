# ============================================================================
# common.tcl  Libraries, corner and loading shared by every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
set design_name  ddb_channel
set sdc_files    $::env(SDC_FILES)
set thread_count $::env(NUM_CORES)

file mkdir $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------

set vt_flavours {L SL}
set slow_libs {}
foreach flavour $vt_flavours {
  set vt [expr {$flavour eq "L" ? "LVT" : "SLVT"}]
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/fakeram_256x64.lib

# The port driver of the SDC is an RVT buffer, so its library is read for
# that one cell and every RVT cell is kept out of repair below.
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

set lefs [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only the supply.
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc read_libraries {} {
  suppress_message STA 1212
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  sta::set_analysis_type_cmd on_chip_variation
}

proc load_stage {input} {
  read_libraries
  read_db $input
  read_constraints
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  set prefix $::report_dir/$stage
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $prefix.setup_ends.rpt
  report_tns -digits 1 > $prefix.tns.rpt
  report_wns -digits 1 > $prefix.wns.rpt

  # Ten worst setup paths: slack, stages, start and end
  set ranked {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path slack] $path]
  }
  set channel [open $prefix.paths.rpt w]
  puts $channel [format "%-9s %-6s %-60s %s" slack_ps stages startpoint endpoint]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
    set path [lindex $item 1]
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
        incr stages
      }
    }
    puts $channel [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel

  set channel [open $prefix.summary.rpt w]
  puts $channel [format "worst_setup_slack_ps    %.1f" [worst_slack -max]]
  puts $channel [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
  puts $channel "setup_violations        [sta::endpoint_violation_count max]"
  close $channel

  sta::redirect_file_begin $prefix.area.rpt
  report_design_area
  sta::redirect_file_end
  sta::redirect_file_begin $prefix.cells.rpt
  report_cell_usage -verbose
  sta::redirect_file_end
}
