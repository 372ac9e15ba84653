# ============================================================================
# eco_hold_fixture.tcl  Test fixture: routed block with FF hold misses
# ============================================================================

# Makes a test fixture for the repair ECO, not a design database. The delay
# cells of the tightest hold paths at FF go from LVT to SLVT, the same
# footprint and pin shapes, so no cell moves and no wire changes, and the
# extracted parasitics of the source stay valid.

source [file join [file dirname [info script]] .. flow corners.tcl]

set source_dir   $::env(FIXTURE_SOURCE)
set path_count   [expr {[info exists ::env(FIXTURE_PATHS)] ? $::env(FIXTURE_PATHS) : 40}]

load_corner_stage $source_dir/6_3_route.odb {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_3_route.spef
}
report_corner_summary 6_3_route_fixture_source

# Delay cells on the tightest FF hold paths, gathered before any swap: a
# timing update frees the paths that find_timing_paths returned.
set chosen [dict create]
set paths_used 0
foreach path [find_timing_paths -scenes fast -path_delay min \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  if {$paths_used >= $path_count} break
  set found 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^HB[0-9]xp67_ASAP7_75t_L$} $master]} {
      dict set chosen [get_full_name $cell] [list $cell $master]
      incr found
    }
  }
  if {$found} {
    incr paths_used
  }
}

# LVT to SLVT
set channel [open $report_dir/6_3_route_fixture.swaps.rpt w]
dict for {name item} $chosen {
  lassign $item cell master
  set twin [string range $master 0 end-1]SL
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  puts $channel "$name $master $twin"
}
close $channel
puts "Fixture: [dict size $chosen] delay cells to SLVT on $paths_used FF hold paths"

report_corner_summary 6_3_route
write_db $build_dir/6_3_route.odb
file copy -force $source_dir/6_3_route.spef $build_dir/6_3_route.spef
