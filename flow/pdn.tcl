# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 joins M6 to M8. Its width is the 16-cut via class, which the deck
# wants exactly as wide as the M7 strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Upper straps; M9 carries the block pins and the bump sites
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The technology LEF allows V6 cuts 34 nm apart but the deck wants 45, so
# the cut pitch is widened by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# V8 arrays at the default pitch fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# M5 straps cross the macro's M4 supply stripes and meet the core M6.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites on the M9 straps, 50 um apart for each rail
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $report_dir/3_pdn.bumps.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] + [$box xMax]}] [$box yMin] [$box yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set row_offset [expr {$net_name eq "VDD" ? 15.0 : 40.0}]
  set index 0
  foreach strap $straps {
    lassign $strap double_x y0 y1
    if {$index % 2 == 0} {
      set x [expr {$double_x / 2.0 / $units}]
      for {set y $row_offset} {$y * $units < $y1} {set y [expr {$y + 50.0}]} {
        puts $channel [format "%s M9 %.3f %.3f" $net_name $x $y]
      }
    }
    incr index
  }
}
close $channel

write_db $build_dir/3_pdn.odb
