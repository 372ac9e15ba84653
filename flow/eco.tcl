# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# ECO_MODE names one mode, or several to run in turn ("repair swap"):
#
# swap (the default) changes only threshold-voltage flavours between the
# LVT and SLVT masters of a cell. Both flavours share one footprint and one
# pin geometry, so no cell moves and no wire changes: the routed database
# stays routed as it is. Setup misses at the slow corner and slew misses get
# SLVT on their data-path cells and drivers; hold misses get LVT on their
# data-path cells where the setup slack through the cell allows it. What
# footprint-preserving swaps cannot mend is reported and left.
#
# repair adds buffers and resizes cells with repair_design and
# repair_timing, legalizes only the new and resized cells, and reroutes
# only the nets whose pins changed or moved. It re-extracts, and the stage
# fails when routing violations or any miss remain after the last mode.
#
# reroute repairs like repair but reroutes across the whole die, which in
# OpenROAD takes about a full detailed route (run 5: 30 minutes for its
# first iteration at 86,000 cells). It runs alone.
#
# A database that meets timing at both corners passes through unchanged.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

load_corner_stage $build_dir/6_3_route.odb {slow fast}
if {![grt::have_routes]} {
  error "6_3_route.odb holds no global routes"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_route.spef
}
report_corner_summary 6_4_eco_before

set block [ord::get_db_block]

proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      incr count [llength [find_timing_paths -scenes $corner -path_delay $side \
        -group_path_count 1 -slack_max 0]]
    }
  }
  return $count
}

# Pins over their slew, load or fanout limit. The fanout count crashes
# OpenSTA unless a fanout report has run first, so one is run and dropped.
proc electrical_counts {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  sta::redirect_string_end
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc electrical_misses {} {
  return [tcl::mathop::+ {*}[electrical_counts]]
}

set eco_modes [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "swap"}]
foreach mode $eco_modes {
  if {$mode ni {swap repair reroute}} {
    error "ECO_MODE takes swap, repair or reroute, not $mode"
  }
}
if {"reroute" in $eco_modes && [llength $eco_modes] > 1} {
  error "ECO_MODE reroute runs alone"
}

# ECO_SKIP=1 passes the database through with its misses, for a run that
# is to reach sign-off without the ECO's second detailed route.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "ECO skipped by ECO_SKIP=1 with [misses] corner and side(s) missing timing"
  write_db $build_dir/6_4_eco.odb
  exit
}

puts "ECO before: [misses] corner and side(s) missing timing, [electrical_misses] slew, load or fanout misses"
if {[misses] == 0 && [electrical_misses] == 0} {
  puts "ECO none: no setup, hold, slew, load or fanout miss at either corner"
  write_db $build_dir/6_4_eco.odb
  exit
}

set flow_dir [file dirname [info script]]
foreach mode $eco_modes {
  puts "ECO mode $mode"
  source [file join $flow_dir eco_$mode.tcl]
  if {$mode eq "swap"} {
    eco_swap_all
    puts "ECO swap changed_cells [llength $::eco_swapped] (threshold-voltage swaps only)"
  }
}

report_corner_summary 6_4_eco
set timing_left     [misses]
set electrical_left [electrical_misses]
puts "ECO after: $timing_left corner and side(s) missing timing, $electrical_left slew, load or fanout misses"

# A failed repair is kept under its own name, so that make never takes it
# for the stage's result.
if {"repair" in $eco_modes} {
  set faults {}
  if {!$eco_routed} {
    lappend faults "nets left unrouted"
  }
  if {$eco_route_violations > 0} {
    lappend faults "$eco_route_violations routing violations"
  }
  if {$timing_left > 0} {
    lappend faults "$timing_left corner and side(s) missing timing"
  }
  if {$electrical_left > 0} {
    lappend faults "$electrical_left slew, load or fanout misses"
  }
  if {[llength $faults]} {
    write_db $build_dir/6_4_eco.failed.odb
    error "ECO repair failed: [join $faults {, }]"
  }
}
write_db $build_dir/6_4_eco.odb
