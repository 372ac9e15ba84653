# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# ECO_MODE names one mode, or several to run in turn ("repair swap").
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
# only the nets whose pins changed or moved, with the nets whose wiring
# would block a changed cell's pins. Every other net keeps its wiring and
# is held fixed during the route. The stage fails when routing violations
# remain, when a net outside the route set changed, or when any miss
# remains after the last mode. This session writes the first route only.
# The make recipe then checks the rerouted nets against held wiring
# (eco_check.tcl) and routes any marked nets again (eco_round.tcl), each in
# a session of its own; with the held form of eco_common.tcl no marker was
# left after the first route on run 17's fixture.
#
# A database that meets timing at both corners passes through unchanged.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set eco_modes  [eco_setting ECO_MODE swap]
set eco_step   [eco_setting ECO_STEP $eco_modes]
set eco_input  [eco_setting ECO_INPUT 6_3_route]
set eco_output [eco_setting ECO_OUTPUT 6_4_eco]
foreach mode $eco_modes {
  if {$mode ni {swap repair}} {
    error "ECO_MODE takes swap or repair, not $mode"
  }
}
if {[llength [lsort -unique $eco_modes]] != [llength $eco_modes]} {
  error "ECO_MODE names a mode twice: $eco_modes"
}
if {$eco_step ni $eco_modes} {
  error "ECO_STEP $eco_step is not one of ECO_MODE $eco_modes"
}
set eco_last [expr {$eco_step eq [lindex $eco_modes end]}]

# Each mode runs in a session of its own, which reads the database and
# extraction named by ECO_INPUT and writes ECO_OUTPUT. Extraction rewrites
# the routed wires in memory: a database written after it differed from the
# router's on M2 to M4, and a later detailed route stopped on it (pin not
# visited). So every routed database is written before its extraction, and
# a mode that follows a reroute starts from the written one.

load_corner_stage $build_dir/$eco_input.odb {slow fast}
if {![grt::have_routes]} {
  error "$eco_input.odb holds no global routes"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
report_corner_summary ${eco_output}_before

set block [ord::get_db_block]

# ECO_SKIP=1 passes the database through with its misses, for a run that
# is to reach sign-off without the ECO's second detailed route.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "ECO skipped by ECO_SKIP=1 with [misses] corner and side(s) missing timing"
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file copy -force $build_dir/$eco_input.spef $build_dir/$eco_output.spef
  exit
}

puts "ECO before: [misses] corner and side(s) missing timing, [electrical_misses] slew, load or fanout misses"
if {[misses] == 0 && [electrical_misses] == 0} {
  puts "ECO none: no setup, hold, slew, load or fanout miss at either corner"
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file copy -force $build_dir/$eco_input.spef $build_dir/$eco_output.spef
  exit
}

# Each mode writes its database as $eco_output.new.odb, before any
# extraction, and the checks below give it its name.
puts "ECO mode $eco_step of $eco_modes"
source [file join [file dirname [info script]] eco_$eco_step.tcl]
if {$eco_step eq "swap"} {
  eco_swap_all
  puts "ECO swap changed_cells [llength $::eco_swapped] (threshold-voltage swaps only)"
  write_db $build_dir/$eco_output.new.odb
  file copy -force $build_dir/$eco_input.spef $build_dir/$eco_output.spef
}

report_corner_summary $eco_output
set timing_left     [misses]
set electrical_left [electrical_misses]
puts "ECO after: $timing_left corner and side(s) missing timing, $electrical_left slew, load or fanout misses"

# A failed repair is kept under its own name, so that make never takes it
# for the stage's result.
set faults {}
if {$eco_step eq "repair"} {
  if {!$eco_routed} {
    lappend faults "nets left unrouted"
  }
  if {$eco_route_violations > 0} {
    lappend faults "$eco_route_violations routing violations"
  }
  if {$eco_guides_after != $eco_guides_before} {
    lappend faults "[expr {$eco_guides_before - $eco_guides_after}] global-route guides lost"
  }
  if {[llength $eco_disturbed] > 0} {
    lappend faults "[llength $eco_disturbed] nets rewired outside the route set"
  }
}
if {"repair" in $eco_modes && $eco_last} {
  if {$timing_left > 0} {
    lappend faults "$timing_left corner and side(s) missing timing"
  }
  if {$electrical_left > 0} {
    lappend faults "$electrical_left slew, load or fanout misses"
  }
}
if {[llength $faults]} {
  file rename -force $build_dir/$eco_output.new.odb $build_dir/$eco_output.failed.odb
  error "ECO $eco_modes failed: [join $faults {, }]"
}
file rename -force $build_dir/$eco_output.new.odb $build_dir/$eco_output.odb
