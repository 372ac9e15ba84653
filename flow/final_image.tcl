# ============================================================================
# final_image.tcl  Picture of the routed and filled design
# ============================================================================

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/6_final.odb

# Cells, SRAMs and the signal routing on M2 to M7; the supply nets are off
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $report_dir/6_final.layout.png
