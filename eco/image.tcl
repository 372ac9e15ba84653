# ============================================================================
# image.tcl  Cell boxes of release 1.2 for its marked picture
# ============================================================================

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Every cell that the ECO added: new registers, gates and repair buffers
set channel [open $report_dir/eco_cells.txt r]
set added [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO cell $name is not in the final database"
  }
  dict set added $name 1
}
close $channel
if {[dict size $added] == 0} {
  error "eco_cells.txt lists no cell"
}

# Die, then one line a cell: kind and box in database units
set channel [open $report_dir/6_final.cell_boxes.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $added [$inst getName]]} {
    set kind eco
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
