# ============================================================================
# arrivals.tcl  Clock arrivals of new registers against their references
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]
source /opt/signoff/sdc.tcl

set limit_ps 10.0
set register_file $report_dir/eco_registers.tsv
set report_file   $report_dir/eco_arrivals.rpt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Register pairs
# ----------------------------------------------------------------------------

if {![file exists $register_file]} {
  puts "ECO_ARRIVALS FAIL: no register list $register_file"
  exit 1
}
set pairs {}
set channel [open $register_file r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    puts "ECO_ARRIVALS FAIL: $register_file:$number has [llength $fields] fields, expected register, reference and leaf net"
    exit 1
  }
  lappend pairs $fields
}
close $channel
if {![llength $pairs]} {
  puts "ECO_ARRIVALS FAIL: $register_file lists no register"
  exit 1
}

# ----------------------------------------------------------------------------
# Both corners on the extracted parasitics
# ----------------------------------------------------------------------------

set database $build_dir/6_final.odb
set spef     $build_dir/6_final.spef
read_corner_libraries {slow fast}
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_tree_constraints
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals by pair
# ----------------------------------------------------------------------------

# Database names escape brackets and slashes, timer names do not, and the
# list may use either, so every name is compared without its backslashes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# The index of plain names is built on the first miss only
proc find_register {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} [plain $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  if {![info exists ::plain_index]} {
    set ::plain_index [dict create]
    foreach inst [$block getInsts] {
      dict set ::plain_index [plain [$inst getName]] $inst
    }
  }
  if {[dict exists $::plain_index [plain $name]]} {
    return [dict get $::plain_index [plain $name]]
  }
  return NULL
}

# Arrival of the rising edge at the clock pin, midway between early and late
proc clock_arrivals {inst} {
  set pin [get_pins -quiet "[plain [$inst getName]]/CLK"]
  if {[llength $pin] != 1} {
    return {}
  }
  set vertex [lindex [[lindex $pin 0] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk]} {
    return {}
  }
  return [dict get $arrivals clk]
}

set rows {}
set failures {}
set worst 0.0
foreach pair $pairs {
  lassign $pair register reference leaf
  set found {}
  foreach name [list $register $reference] {
    set inst [find_register $name]
    if {$inst eq "NULL"} {
      lappend failures "$name is not in the database"
      continue
    }
    set arrivals [clock_arrivals $inst]
    if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} {
      lappend failures "$name has no clk arrival at both corners"
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    lappend found [list [expr {$net eq "NULL" ? "none" : [plain [$net getName]]}] $arrivals]
  }
  if {[llength $found] != 2} continue

  lassign $found new old
  set row [list $register $reference [lindex $new 0] [lindex $old 0]]
  set passed 1
  if {[lindex $new 0] ne [plain $leaf]} {
    set passed 0
    lappend failures "$register is clocked by [lindex $new 0], not by the listed leaf $leaf"
  }
  foreach corner {slow fast} {
    set new_ps [expr {[dict get [lindex $new 1] $corner] * 1e12}]
    set old_ps [expr {[dict get [lindex $old 1] $corner] * 1e12}]
    set difference [expr {$new_ps - $old_ps}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $limit_ps} {
      set passed 0
      lappend failures [format "%s arrives %+.1f ps from %s at the %s corner" $register $difference $reference $corner]
    }
    lappend row $new_ps $old_ps $difference
  }
  lappend rows [linsert $row end $passed]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_file w]
foreach output [list stdout $channel] {
  puts $output "database   $database"
  puts $output "parasitics $spef at SS 0.63 V 100 C (slow) and FF 0.77 V 0 C (fast), 5% OCV"
  puts $output "arrival    rising clk edge at the CLK pin, midway between early and late, in ps"
  puts $output ""
  puts $output [format "%4s %9s %9s %7s %9s %9s %7s  %-6s %s" pair slow ref diff fast ref diff result "register / reference / leaf nets"]
  set index 0
  foreach row $rows {
    lassign $row register reference new_leaf old_leaf slow_new slow_old slow_diff fast_new fast_old fast_diff passed
    puts $output [format "%4d %9.1f %9.1f %+7.1f %9.1f %9.1f %+7.1f  %-6s %s" [incr index] \
      $slow_new $slow_old $slow_diff $fast_new $fast_old $fast_diff [expr {$passed ? "pass" : "FAIL"}] $register]
    puts $output [format "%68s %s" "" $reference]
    puts $output [format "%68s %s" "" [expr {$new_leaf eq $old_leaf ? $new_leaf : "$new_leaf / $old_leaf"}]]
  }
  puts $output ""
  foreach failure $failures {
    puts $output "ECO_ARRIVALS FAIL: $failure"
  }
  if {![llength $failures]} {
    puts $output [format "ECO_ARRIVALS pass: %d registers within %.0f ps of their references, worst %.1f ps" \
      [llength $rows] $limit_ps $worst]
  }
}
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
