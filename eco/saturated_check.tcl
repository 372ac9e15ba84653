# ============================================================================
# saturated_check.tcl  Timing of the routed ECO in one mode
# ============================================================================

# ECO_CHECK_MODE is func or shift, with SDC_FILES naming that mode's SDC.
# The database ECO_INPUT is timed on its extracted parasitics at both
# corners, and the session fails on any setup or hold miss.
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]
source [file join [file dirname [info script]] saturated_common.tcl]

set mode  $::env(ECO_CHECK_MODE)
set input $::env(ECO_INPUT)
if {$mode ni {func shift}} {
  error "ECO_CHECK_MODE takes func or shift, not $mode"
}
if {[lsearch -glob $sdc_files *$mode.sdc] < 0} {
  error "SDC_FILES must hold the $mode constraints, not $sdc_files"
}

read_corner_libraries {slow fast}
read_db $build_dir/$input.odb

# Clock gates' own test enables held at 0 in shift mode, as for the repair
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input.spef
}

report_corner_summary ${input}_$mode
set pairs [eco_read_pairs $report_dir/eco_registers.tsv]
set worst [eco_report_new_paths $report_dir/${input}_$mode.new_paths.rpt $pairs]

set timing_left [misses]
set electrical_left [electrical_misses]
puts "ECO check $input $mode: $timing_left corner and side(s) missing timing,\
  $electrical_left slew, load or fanout misses, new ends' worst hold [format %.1f $worst] ps"
if {$timing_left > 0 || $electrical_left > 0} {
  error "ECO check $input $mode failed"
}
