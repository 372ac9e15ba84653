# ============================================================================
# finish.tcl  Filler cells, final database, netlist and reports
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] .. scripts port_arrivals.tcl]

load_corner_stage $build_dir/6_4_eco.odb {slow fast}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Each gap takes fill of its neighbours' threshold voltage
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_and_annotate $build_dir/6_final.spef {slow fast}
report_corner_summary 6_final
report_stage 6_final
report_port_arrivals $report_dir/6_final.arrivals.rpt 30

sta::redirect_file_begin $report_dir/6_final.clocks.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_clock_latency -digits 1
sta::redirect_file_end
