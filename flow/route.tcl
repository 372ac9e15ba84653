# ============================================================================
# route.tcl  Detailed routing of the globally routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

load_corner_stage $build_dir/6_2_grt.odb {slow fast}
if {![grt::have_routes]} {
  error "6_2_grt.odb holds no global routes"
}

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

# Timing on the extracted routes, which the ECO stage starts from
extract_and_annotate $build_dir/6_3_route.spef {slow fast}
report_corner_summary 6_3_route
report_stage 6_3_route
