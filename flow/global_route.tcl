# ============================================================================
# global_route.tcl  Global routing, congestion and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/6_1_cts.odb {slow fast}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals use M2 to M7 and M1 only for pin access, since M1 holds the
# cells' pins and rails. M8 and M9 carry only the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers

# M2 loses capacity to the pin access of the 0.27 um rows and M3 to the
# vias down to it, so both keep more headroom than the layers above.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/6_2_grt.congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corner_summary 6_2_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Margins for what routing and extraction take away. From global route to
# the extracted route, run 5 lost 19.5 ps of setup on its worst path. Hold
# is repaired here alone, to 13 ps. Run 14's FF ends lost at most 14.8 ps
# from global route to extraction, 9.7 ps at the 99.9th percentile, and
# those within 4 ps of that margin at most 10.3 ps. Slew and load keep 20%
# back, as at placement.
# Setup is repaired with the outputs budgeted as the views are, and hold
# against the SDC's own budgets.
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
use_mean_output_budgets
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
read_tree_constraints
estimate_parasitics -global_routing
repair_hold_with_delay_cells 13

# Legalize the new and resized cells and reroute only their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/6_2_grt.congestion_after_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_summary 6_2_grt
report_stage 6_2_grt
write_db $build_dir/6_2_grt.odb
