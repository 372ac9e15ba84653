# ============================================================================
# accumulator_slack.tcl  Setup slack of every lane's accumulator loops
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]

set database [expr {[info exists ::env(ACCUMULATOR_DB)] ? $::env(ACCUMULATOR_DB) : "$build_dir/6_final.odb"}]

set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lanes "g_lane\[$lane\].u_lane"
}
# ACCUMULATOR_LANES may name other lane instances, as a Tcl list
if {[info exists ::env(ACCUMULATOR_LANES)]} {
  set lanes $::env(ACCUMULATOR_LANES)
}
set loops {sum1 sum2}

# A failed run leaves no table behind
set rst_file $report_dir/accumulator_loops.rst
file delete -force $rst_file

# ----------------------------------------------------------------------------
# Slow corner with extracted or estimated parasitics
# ----------------------------------------------------------------------------

read_corner_libraries {slow}
read_db $database
read_tree_constraints

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The final stage's SPEF is used only beside its own database
if {$routed} {
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    extract_and_annotate $build_dir/accumulator_slack.spef {slow}
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimated"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimated"
}

# ----------------------------------------------------------------------------
# Loops by query
# ----------------------------------------------------------------------------

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

set rows {}
set missing 0
foreach lane $lanes {
  foreach loop $loops {
    set registers [get_cells -quiet "$lane/$loop\[*"]
    if {[llength $registers] == 0} {
      puts "ACCUMULATOR FAIL: no registers match $lane/$loop\[*\]"
      incr missing
      continue
    }
    set paths [find_timing_paths -from $registers -to $registers -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "ACCUMULATOR FAIL: no timed path from $lane/$loop back to itself"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set end   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]

    # Depth counts the cells between the two registers
    set logic [lrange [path_cells $path] 1 end-1]
    set slvt 0
    foreach cell $logic {
      if {[string match *_SL [get_property [get_cells $cell] ref_name]]} {
        incr slvt
      }
    }
    set share [expr {[llength $logic] ? 100.0 * $slvt / [llength $logic] : 0.0}]
    lappend rows [list $lane $loop [get_property $path slack] $start $end [llength $logic] $share \
      [llength $registers]]
  }
}

# ----------------------------------------------------------------------------
# Text report
# ----------------------------------------------------------------------------

set text_file $report_dir/accumulator_slack.rpt
set channel [open $text_file w]
foreach output [list stdout $channel] {
  puts $output "database   $database"
  puts $output "corner     SS 0.63 V 100 C, 5% OCV, $parasitics parasitics"
  puts $output ""
  puts $output [format "%-16s %-5s %9s %6s %6s  %-36s %s" lane loop slack_ps depth slvt_% start end]
  foreach row $rows {
    lassign $row lane loop slack start end depth share
    puts $output [format "%-16s %-5s %9.1f %6d %6.1f  %-36s %s" $lane $loop $slack $depth $share $start $end]
  }
}
close $channel

if {$missing > 0 || [llength $rows] == 0} {
  puts "ACCUMULATOR FAIL: $missing of [expr {[llength $lanes] * [llength $loops]}] loops without a path"
  exit 1
}

# ----------------------------------------------------------------------------
# Table for the run records
# ----------------------------------------------------------------------------

set worst [lindex [lsort -real -index 2 $rows] 0]
lassign $worst worst_lane worst_loop worst_slack worst_start worst_end

set report_file $report_dir/accumulator_worst_path.rpt
sta::redirect_file_begin $report_file
report_checks -from [get_cells $worst_start] -to [get_cells $worst_end] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
set channel [open $report_file r]
set worst_report [string trimright [read $channel]]
close $channel

proc rst_table {header rows} {
  set widths {}
  foreach column [lindex [list $header {*}$rows] 0] {
    lappend widths 0
  }
  foreach row [list $header {*}$rows] {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  lappend lines [join [lmap field $header width $widths {format "%-*s" $width $field}] " "] $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap field $row width $widths {format "%-*s" $width $field}] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set table_rows {}
foreach row $rows {
  lassign $row lane loop slack start end depth share
  regexp {\[(\d+)\]} $lane -> lane_number
  lappend table_rows [list $lane_number $loop [format %+.1f $slack] "``$start``" "``$end``" $depth \
    [format %.1f $share]]
}

set channel [open $rst_file w]
set intro "The accumulator loops of every lane were timed on ``[file tail $database]`` at SS\
  (0.63 V, 100 C) under the functional SDC, with its 5% derates and 27 ps of setup uncertainty,\
  on $parasitics parasitics. Each loop runs from the 32 registers of one sum back to themselves\
  through the adder, the saturation clamp and the load multiplexer. The worst path of each loop\
  is listed below. Depth counts the cells between the two registers, and the SLVT share is taken\
  over those cells."
set line ""
foreach word $intro {
  if {[string length "$line $word"] > 78} {
    puts $channel $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
puts $channel $line
puts $channel ""
puts $channel [rst_table {Lane Loop "Slack (ps)" "Start register" "End register" Depth "SLVT (%)"} $table_rows]
puts $channel ""
puts $channel "The worst of these paths (lane [lindex $table_rows [lsearch -exact $rows $worst] 0], $worst_loop) is reported below."
puts $channel ""
puts $channel ".. code-block:: text"
puts $channel ""
foreach line [split $worst_report \n] {
  puts $channel [string trimright "   $line"]
}
close $channel

puts [format "ACCUMULATOR worst_slack_ps %.1f (%s %s)" $worst_slack $worst_lane $worst_loop]
puts "ACCUMULATOR table $rst_file"
