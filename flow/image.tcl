# ============================================================================
# image.tcl  Pictures of the placed design and its cell density
# ============================================================================

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/5_place.odb

# Layout
save_image -resolution 0.1 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Blockages true} \
  -display_option {{Misc/Scale bar} true} \
  $report_dir/5_place.layout.png

# Density map on a 10 um grid
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement ShowNumbers 1
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $report_dir/5_place.density.png
