# ============================================================================
# eco_hold_fixture.tcl  Test fixture: routed block with FF hold misses
# ============================================================================

# Makes a test fixture for the repair ECO, not a design database. The LVT
# cells on the data paths of the tightest hold ends at FF, the launching
# flip-flops included, go to SLVT. Both flavours share footprint and pin
# shapes, so no cell moves and no wire changes, and the extraction of the
# source stays valid. Batches of paths are swapped until enough ends miss.
# Delay cells alone were not enough: on run 14's database the tightest
# paths hold no delay cell, and swapping 183 data-path cells of 180 ends
# left no miss.

source [file join [file dirname [info script]] .. flow corners.tcl]

set source_dir  $::env(FIXTURE_SOURCE)
set miss_target [expr {[info exists ::env(FIXTURE_MISSES)] ? $::env(FIXTURE_MISSES) : 30}]
set batch_size  20
set batch_limit 10

load_corner_stage $source_dir/6_3_route.odb {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_3_route.spef
}
report_corner_summary 6_3_route_fixture_source

proc fixture_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|ASYNC|TIE|TAP|FILL|DECAP)} $master]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {$twin eq ""} {
    return ""
  }
  return [lindex $twin 0]
}

proc fixture_hold_misses {} {
  return [llength [find_timing_paths -scenes fast -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

# Data-path cells of the tightest FF hold ends not yet taken, gathered
# before any swap: a timing update frees the paths found.
proc fixture_batch {taken_name count} {
  upvar 1 $taken_name taken
  set cells {}
  set ends 0
  foreach path [find_timing_paths -scenes fast -path_delay min \
                  -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    if {$ends >= $count} break
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $taken $end]} continue
    dict set taken $end 1
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set twin [fixture_twin $master]
      if {$twin ne ""} {
        lappend cells [list $cell $master $twin]
      }
    }
  }
  return $cells
}

# LVT to SLVT, batch by batch
set taken   [dict create]
set swapped [dict create]
set misses  [fixture_hold_misses]
for {set batch 1} {$batch <= $batch_limit && $misses < $miss_target} {incr batch} {
  foreach item [fixture_batch taken $batch_size] {
    lassign $item cell master twin
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} continue
    replace_cell $cell $twin
    dict set swapped $name [list $master [get_property $twin name]]
  }
  set misses [fixture_hold_misses]
  puts "Fixture batch $batch: [dict size $taken] ends, [dict size $swapped] cells to SLVT, $misses FF hold misses"
}

set channel [open $report_dir/6_3_route_fixture.swaps.rpt w]
dict for {name masters} $swapped {
  puts $channel "$name [join $masters { }]"
}
close $channel

report_corner_summary 6_3_route
write_db $build_dir/6_3_route.odb
file copy -force $source_dir/6_3_route.spef $build_dir/6_3_route.spef
