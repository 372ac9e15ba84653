# ============================================================================
# floorplan.tcl  Outline, SRAM band, pins, keep-outs and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_name
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze (specification, section 5.9), so
# netlist changes move the utilization and never the die. The core is 3,902
# sites by 515 rows, which leaves the east margin 0.027 um wider.
set die_width    215.055
set die_height   143.370
set core_margin  2.16
set core_x0      $core_margin
set core_y0      $core_margin
set core_width   210.708
set core_height  139.050
set core_x1      [expr {$core_x0 + $core_width}]
set core_y1      [expr {$core_y0 + $core_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_use [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "FLOORPLAN cell_area_um2   %10.2f" $cell_area]
puts [format "FLOORPLAN macro_area_um2  %10.2f" $macro_area]
puts [format "FLOORPLAN die_um          %10.3f x %.3f" $die_width $die_height]
puts [format "FLOORPLAN core_um         %10.3f x %.3f at (%.3f %.3f)" $core_width $core_height $core_x0 $core_y0]
puts [format "FLOORPLAN utilization_pct %10.2f" $start_use]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for every constant of the design, and in run
# 6 a single TIELOx1 drove 133 loads and four ports at 0.907 ns. Each load
# gets a tie cell of its own, placed beside it.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

# The loads have no place yet, so the new ties were put at the core corner.
# Unplaced, they go beside their loads in global placement.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------------

# Slices 0 and 1 face each other across a pin channel, as do 2 and 3; the
# backs of slices 1 and 2 meet with only their halos between them.
set macro_width   16.72
set macro_height  42.0
set pin_channel   12.0
set macro_halo    1.08

set slice_x [list \
  $core_x0 \
  [expr {$core_x0 + $macro_width + $pin_channel}] \
  [expr {$core_x0 + 2 * $macro_width + $pin_channel + 2 * $macro_halo}] \
  [expr {$core_x0 + 3 * $macro_width + 2 * $pin_channel + 2 * $macro_halo}]]
set slice_orient {MY R0 MY R0}
set band_east [expr {[lindex $slice_x 3] + $macro_width}]

# Macro origins sit on the 0.048 um M4 pin grid, so the north row is
# rounded down onto it and ends less than one track below the core edge.
set pin_grid 0.048
set north_y [expr {floor(($core_y1 - $macro_height) / $pin_grid + 1e-6) * $pin_grid}]

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_sram_(even|odd)([0-3])/} [$inst getName] -> parity slice]} {
    error "SRAM [$inst getName] has no slice and parity in its name"
  }
  set x [lindex $slice_x $slice]
  set y [expr {$parity eq "even" ? $core_y0 : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $slice_orient $slice]
  set halo [expr {round($macro_halo * $units)}]
  $inst setHalo $halo $halo $halo $halo 0
  incr placed_macros
}
if {$placed_macros != 8} {
  error "found $placed_macros SRAMs, expected 8"
}

# Soft blockages over the pin channels
foreach pair {{0 1} {2 3}} {
  set west_edge [expr {[lindex $slice_x [lindex $pair 0]] + $macro_width}]
  set east_edge [lindex $slice_x [lindex $pair 1]]
  foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $macro_height}] \
                      $north_y [expr {$north_y + $macro_height}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($west_edge * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($east_edge * $units)}] [expr {round($y1 * $units)}]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set corridor_y0 [expr {$core_y0 + $macro_height + $macro_halo}]
set corridor_y1 [expr {$north_y - $macro_halo}]
set middle_y    [expr {$die_height / 2}]
set column_x0   [expr {$band_east + $macro_halo}]
set column_x1   [expr {$column_x0 + 18.0}]

# North: the compute clock, at the edge point nearest the centroid of its
# 13,577 registers and gates (117.6, 74.7 um after global placement in run
# 7) that the pass-through column leaves free. The west-middle pin of run 6
# stood 112 um from the tree root.
set clock_pin_x 120.0
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$clock_pin_x - 1.0}] [expr {$clock_pin_x + 1.0}]] \
  -pin_names {clk}

# West: streams in the corridor, reset in its middle
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]] \
  -pin_names {rst_n}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $corridor_y0 $corridor_y1] \
  -pin_names {img_valid img_ready img_data[*] ref_valid ref_ready ref_data[*]}

# East: records low, AHB-Lite and its clock above, scan at the top
set east_split [expr {$core_y0 + 0.45 * $core_height}]
set scan_floor [expr {$core_y1 - 12.0}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $core_y0 $east_split] \
  -pin_names {rec_valid rec_ready rec_data[*]}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_split $scan_floor] \
  -pin_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*]}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $scan_floor $core_y1] \
  -pin_names {scan_en test_mode scan_in[*] scan_out[*]}

# South and north: the pass-through column
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $column_x0 $column_x1] -pin_names {thru_in[*]}
set_io_pin_constraint -region [format "top:%.3f-%.3f" $column_x0 $column_x1] -pin_names {thru_out[*]}

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set channel [open $report_dir/2_floorplan.outline.rpt w]
puts $channel [format "die_width_um       %.3f" $die_width]
puts $channel [format "die_height_um      %.3f" $die_height]
puts $channel [format "core_x0_um         %.3f" $core_x0]
puts $channel [format "core_y0_um         %.3f" $core_y0]
puts $channel [format "core_width_um      %.3f" $core_width]
puts $channel [format "core_height_um     %.3f" $core_height]
puts $channel [format "cell_area_um2      %.3f" $cell_area]
puts $channel [format "macro_area_um2     %.3f" $macro_area]
puts $channel [format "utilization_pct    %.2f" $start_use]
puts $channel [format "band_east_um       %.3f" $band_east]
puts $channel [format "column_x0_um       %.3f" $column_x0]
puts $channel [format "column_x1_um       %.3f" $column_x1]
puts $channel [format "corridor_y0_um     %.3f" $corridor_y0]
puts $channel [format "corridor_y1_um     %.3f" $corridor_y1]
puts $channel [format "macro_halo_um      %.3f" $macro_halo]
close $channel

report_checks -path_delay max -group_path_count 5 > $report_dir/2_floorplan.setup.rpt
write_db $build_dir/2_floorplan.odb
