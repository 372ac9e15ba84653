# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stitch.tcl]

load_stage $build_dir/4_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {round(0.27 * $units)}]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Under case analysis the scan enable and test mode nets carry a constant,
# so neither port buffering nor repair sees their thousands of loads. Their
# case analysis is lifted until the repair has built the trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# ABC's buffers were sized without wires, so the resizer rebuilds them.
remove_buffers
buffer_ports

# ----------------------------------------------------------------------------
# Registers placed by hand
# ----------------------------------------------------------------------------

# Held FIRM through global placement, so that the placer works around them,
# and freed for legalization.
set hand_placed {}

proc hold_at {inst x y} {
  global hand_placed
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus FIRM
  lappend hand_placed $inst
}

# Capture registers in the pin channel, level with their read-data pins
set macro_halo [expr {round(1.08 * $units)}]
set macro_east 0
set capture_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set macro_box [$inst getBBox]
  set macro_east [expr {max($macro_east, [$macro_box xMax])}]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set taken [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match "rd_out*" [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    set row [expr {([$pin_box yMin] - [$core yMin]) / $row_height}]
    foreach register [registers_fed_by [$iterm getNet]] {
      set width [[$register getMaster] getWidth]
      set slot [expr {[dict exists $taken $row] ? [dict get $taken $row] : 0}]
      dict set taken $row [expr {$slot + 1}]
      set offset [expr {$macro_halo + $slot * $width}]
      if {$pins_east} {
        set x [expr {[$macro_box xMax] + $offset}]
      } else {
        set x [expr {[$macro_box xMin] - $offset - $width}]
      }
      hold_at $register $x [expr {[$core yMin] + $row * $row_height}]
      incr capture_count
    }
  }
}
puts "PLACE capture_registers $capture_count"

# Pass-through stages: the first behind the south pins, the second behind
# the north pins, in six columns with two free rows between registers so
# that their port buffers fit beside them.
set column_x0     [expr {$macro_east + $macro_halo}]
set column_width  [expr {round(18.0 * $units)}]
set column_slots  6
set slot_width    [expr {$column_width / $column_slots}]
set south_ranks   [dict create]
set north_ranks   [dict create]
set thru_count    0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match "thru_in*" [$bterm getName]]} continue
  set pin_box [$bterm getBBox]
  set slot [expr {min($column_slots - 1, max(0, ([$pin_box xMin] - $column_x0) / $slot_width))}]
  foreach first [registers_fed_by [$bterm getNet]] {
    set rank [expr {[dict exists $south_ranks $slot] ? [dict get $south_ranks $slot] : 0}]
    dict set south_ranks $slot [expr {$rank + 1}]
    set x [expr {$column_x0 + $slot * $slot_width}]
    hold_at $first $x [expr {[$core yMin] + 3 * $rank * $row_height}]
    foreach second [registers_fed_by [[$first findITerm QN] getNet]] {
      set rank [expr {[dict exists $north_ranks $slot] ? [dict get $north_ranks $slot] : 0}]
      dict set north_ranks $slot [expr {$rank + 1}]
      hold_at $second $x [expr {[$core yMax] - (3 * $rank + 1) * $row_height}]
      incr thru_count
    }
  }
}
puts "PLACE thru_stage_pairs $thru_count"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Target density just above the least that fits, so that cells spread
# evenly and no region passes 55% once repair has added its buffers.
set row_area   0.0
set fixed_area 0.0
set free_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set free_area [expr {$free_area + $area}]
  }
}
set least_density [expr {$free_area / ($row_area - $fixed_area)}]
set target_density [format %.3f [expr {$least_density + 0.03}]]
puts [format "PLACE least_density %.3f target_density %s" $least_density $target_density]

# Timing-driven for the accumulator loops and the port paths; routability
# mode inflates cells where the reference and neighbourhood buses cross the
# pass-through column, but may not raise the density past 0.53. The timing
# repairs inside placement are not kept, since their area would raise the
# target density. A low overflow target spreads the cells evenly.
global_placement \
  -density $target_density \
  -overflow 0.05 \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -routability_max_density 0.53

foreach inst $hand_placed {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/5_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

lassign [stitch_scan_chains 8] chain_report lockup_count sync_pairs
global_connect
set channel [open $report_dir/5_place.scan.rpt w]
puts $channel [format "%-6s %-7s %-50s %s" chain length first last]
foreach row $chain_report {
  puts $channel [format "%-6s %-7s %-50s %s" {*}$row]
}
puts $channel "lockup_latches $lockup_count"
puts $channel "synchronizer_pairs $sync_pairs"
close $channel
write_db $build_dir/5_2_stitched.odb

# CI judges the floorplan, scan and constraints here, ahead of repair
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "stitched"} {
  exit
}

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

# Nets over 80 um get repeaters. In run 5 every slew miss of the pass-through
# and reference staging after routing was a net of 92 to 127 um (half
# perimeter) on an INVx1 or a scan flop's QN, whose extracted slew came out
# up to twice its global-route estimate (up to 473 ps for 320). In run 6 the
# last miss was a 64-load AND2x2 at 344 ps after extraction, so slew and
# load are repaired with 20% kept back.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20

# Read again for the case analysis and the lockup latch exceptions, which
# need the stitched chains.
read_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# Legalization honours no soft blockage, so logic that it pushed into a pin
# channel is moved out of the channel's open end into the corridor and
# legalized again.
set evicted 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set opens_north [expr {[$box yMin] - [$core yMin] < $macro_halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|BUF|INV|HB|TAPCELL)} [$master getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
        [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    if {$opens_north} {
      set y [expr {[$box yMax] + $macro_halo}]
    } else {
      set y [expr {[$box yMin] - $macro_halo - [$master getHeight]}]
    }
    $inst setLocation [$cell xMin] $y
    incr evicted
  }
}
puts "PLACE evicted_from_channels $evicted"
if {$evicted > 0} {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------

report_stage 5_place
write_db $build_dir/5_place.odb
