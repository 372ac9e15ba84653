# ============================================================================
# accumulator_slack.tcl  Setup slack of every lane's accumulator loops
# ============================================================================

# openroad -exit scripts/accumulator_slack.tcl, with FLOW_BUILD, SDC_FILES and
# NUM_CORES as for the flow stages and ACCUMULATOR_DB naming the database
# (default: the final one). A routed database is extracted, and others are
# estimated from their global routes or placement.

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]

set database [expr {[info exists ::env(ACCUMULATOR_DB)] ? $::env(ACCUMULATOR_DB) : "$build_dir/6_final.odb"}]
set lanes 4

# Slow corner alone, under the SDC's 5% derates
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
if {$routed} {
  # The final stage's extraction where it belongs to this database
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    extract_and_annotate $build_dir/accumulator_slack.spef {slow}
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------------
# Loops
# ----------------------------------------------------------------------------

# Database names escape the brackets of the hierarchy
proc loop_registers {lane sum} {
  set prefix "g_lane\[$lane\].u_lane/$sum\["
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map [list "\\" ""] [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $plain]} {
      lappend found $plain
    }
  }
  return $found
}

set rows {}
set missing 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach sum {sum1 sum2} {
    set names [loop_registers $lane $sum]
    if {[llength $names] != 32} {
      puts "ACCUMULATOR lane $lane $sum has [llength $names] registers, expected 32"
      incr missing
      continue
    }
    set registers [get_cells $names]
    set paths [find_timing_paths -from $registers -to $registers -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "ACCUMULATOR lane $lane $sum: no timed path from the sum back to itself"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    lappend rows [list $lane $sum [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set file $report_dir/accumulator_slack.rpt
set channel [open $file w]
foreach output [list stdout $channel] {
  puts $output "database   $database"
  puts $output "corner     SS 0.63 V 100 C, 5% OCV, $parasitics parasitics"
  puts $output ""
  puts $output [format "%-5s %-5s %10s  %-40s %s" lane loop slack_ps startpoint endpoint]
  foreach row $rows {
    lassign $row lane sum slack start end
    puts $output [format "%-5s %-5s %10.1f  %-40s %s" $lane $sum $slack $start $end]
  }
}
close $channel

if {$missing > 0} {
  puts "ACCUMULATOR FAIL: $missing loops not found"
  exit 1
}
set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
puts [format "ACCUMULATOR worst_slack_ps %.1f" $worst]
