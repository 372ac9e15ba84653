# ============================================================================
# image.tcl  Picture of release 1.2 with the ECO's cells marked
# ============================================================================

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/6_final.odb

# Every cell that the ECO added, new registers, gates and repair buffers
set channel [open $report_dir/eco_cells.txt r]
set names [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $names] == 0} {
  error "eco_cells.txt lists no cell"
}
set block [ord::get_db_block]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in the final database"
  }
  gui::highlight_inst [$inst getName] 0
}

# Cells and SRAMs with the signal routing, supply nets off, as for release 1.1
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $report_dir/6_final.eco_cells.png
