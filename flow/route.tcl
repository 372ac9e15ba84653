# ============================================================================
# route.tcl  Detailed routing, filler cells and the final database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts port_arrivals.tcl]

load_corner_stage $build_dir/6_2_grt.odb {slow fast}
if {![grt::have_routes]} {
  error "6_2_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers, as for global routing
detailed_route \
  -output_drc $report_dir/6_3_route.drc.rpt \
  -output_maze $build_dir/6_3_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $build_dir/6_3_route.odb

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

# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_summary 6_final
report_stage 6_final
report_port_arrivals $report_dir/6_final.arrivals.rpt 30
