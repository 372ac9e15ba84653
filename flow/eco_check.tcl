# ============================================================================
# eco_check.tcl  Spacing of rerouted nets against held wiring
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set check_name   $::env(ECO_CHECK)

# Marker types chased. In the repair of the run 14 fixture, corner spacing
# and the two end-of-line rules grew beside the rerouted nets against the
# same boxes of the ECO's input, while metal spacing and minimum width
# stayed as they were.
set check_types {{Corner Spacing} Lef58EolKeepOut Lef58SpacingEndOfLine}
set check_report $report_dir/$check_name.spacing.rpt
set check_marked $report_dir/$check_name.marked.rpt

# The check reads the routed database in a session of its own. After
# drt::check_drc a later detailed route in the same session reused the
# design that the check had read and lost the held state.
read_db $build_dir/$check_name.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The checker reads every guide again for each box and needs none of them.
# Cleared, the session took 6.3 GB in place of 9.6 GB. The database is
# never written back.
foreach net [$block getNets] {
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Route set of the round
# ----------------------------------------------------------------------------

set routed [dict create]
set channel [open $report_dir/$check_name.rerouted.rpt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> name]} {
    dict set routed $name 1
  }
}
close $channel
if {[dict size $routed] == 0} {
  error "$check_name.rerouted.rpt names no net"
}

# ----------------------------------------------------------------------------
# Boxes over the rerouted wiring
# ----------------------------------------------------------------------------

# Every shape of a rerouted net, grown by the reach of the spacing rules,
# marks the tiles of a 5 um grid that it touches. The marked tiles of each
# row are joined into strips, one checker call each. A call costs about
# 6 s before it checks anything, and then about 0.06 s per um2, so the
# tiles are kept small but are not checked one by one.
set tile_size   5000
set shape_reach 200
set box_margin  300

set tiles [dict create]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rerouted net $name is not in $check_name.odb"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "rerouted net $name has no wire"
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set box [[$item cget -shape] getBox]
      set x1 [expr {max(0, [$box xMin] - $shape_reach) / $tile_size}]
      set y1 [expr {max(0, [$box yMin] - $shape_reach) / $tile_size}]
      set x2 [expr {([$box xMax] + $shape_reach) / $tile_size}]
      set y2 [expr {([$box yMax] + $shape_reach) / $tile_size}]
      for {set x $x1} {$x <= $x2} {incr x} {
        for {set y $y1} {$y <= $y2} {incr y} {
          dict set tiles $y $x 1
        }
      }
    }
  }
}

# Each strip is widened by a margin, so that a pair of shapes on either
# side of a strip edge is seen whole by at least one call. Markers seen
# twice are counted once.
set strips {}
set tile_count 0
foreach y [lsort -integer [dict keys $tiles]] {
  set columns [lsort -integer [dict keys [dict get $tiles $y]]]
  incr tile_count [llength $columns]
  set first [lindex $columns 0]
  set last  $first
  foreach x [concat [lrange $columns 1 end] end] {
    if {$x ne "end" && $x == $last + 1} {
      set last $x
      continue
    }
    lappend strips [list \
      [expr {$first * $tile_size - $box_margin}] [expr {$y * $tile_size - $box_margin}] \
      [expr {($last + 1) * $tile_size + $box_margin}] [expr {($y + 1) * $tile_size + $box_margin}]]
    set first $x
    set last  $x
  }
}
puts "ECO check $check_name: [dict size $routed] rerouted nets, $tile_count tiles of\
  [expr {$tile_size / 1000}] um in [llength $strips] strips"

set channel [open $report_dir/$check_name.boxes.rpt w]
foreach strip $strips {
  puts $channel [format "%8d %8d %8d %8d" {*}$strip]
}
close $channel

# ----------------------------------------------------------------------------
# Checker markers
# ----------------------------------------------------------------------------

set markers [dict create]
set strip_file $report_dir/$check_name.strip.drc.rpt
set start [clock seconds]
foreach strip $strips {
  drt::check_drc -output_file $strip_file -box $strip
  set channel [open $strip_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set type ""
  set sources ""
  set listed 0
  set parsed 0
  foreach line $lines {
    if {[regexp {^violation type:\s*(.*\S)} $line -> type]} {
      incr listed
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set sources [string trim $sources]
    } elseif {[regexp {bbox = (.*\S) on Layer (\S+)} $line -> where layer]} {
      incr parsed
      dict set markers [list $type $layer $where $sources] 1
    }
  }
  if {$parsed != $listed} {
    error "checker report of box $strip: $listed markers listed, $parsed read"
  }
}
file delete $strip_file
set seconds [expr {[clock seconds] - $start}]

set channel [open $report_dir/$check_name.markers.rpt w]
foreach key [lsort [dict keys $markers]] {
  puts $channel [join $key " | "]
}
close $channel

# A marker pairs a rerouted net with a held one when its sources name both.
# Supply nets are special wiring in every route, which the router sees, and
# are never held.
set counts [dict create]
set marked [dict create]
set pairings {}
foreach key [dict keys $markers] {
  lassign $key type layer where sources
  set rerouted_sources {}
  set held_sources {}
  foreach source [split $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the checker names net $name, which is not in $check_name.odb"
    }
    if {[dict exists $routed $name]} {
      lappend rerouted_sources $name
    } elseif {![$net isSpecial]} {
      lappend held_sources $name
    }
  }
  set pairing [expr {[llength $rerouted_sources] > 0 && [llength $held_sources] > 0}]
  dict update counts [list $type $layer] count {
    if {![info exists count]} {
      set count {0 0}
    }
    lset count 0 [expr {[lindex $count 0] + 1}]
    lset count 1 [expr {[lindex $count 1] + $pairing}]
  }
  if {$pairing && $type in $check_types} {
    lappend pairings [list $type $layer $where $sources]
    foreach name [concat $rerouted_sources $held_sources] {
      dict set marked $name 1
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $check_report w]
puts $channel [format "%-26s %10s" item count]
foreach {item value} [list \
    rerouted_nets     [dict size $routed] \
    tiles             $tile_count \
    checker_calls     [llength $strips] \
    checker_seconds   $seconds \
    markers           [dict size $markers] \
    pairing_marked    [llength $pairings] \
    nets_marked       [dict size $marked]] {
  puts $channel [format "%-26s %10s" $item $value]
}
puts $channel ""
puts $channel [format "%-26s %-6s %8s %8s %8s" type layer markers pairing marked]
foreach key [lsort [dict keys $counts]] {
  lassign $key type layer
  lassign [dict get $counts $key] all pairing
  set chased [expr {$type in $check_types ? $pairing : 0}]
  puts $channel [format "%-26s %-6s %8d %8d %8d" $type $layer $all $pairing $chased]
}
puts $channel ""
puts $channel "# pairing markers of the checked types"
foreach pairing [lsort $pairings] {
  lassign $pairing type layer where sources
  puts $channel "$type | $layer | $where | $sources"
}
close $channel

set channel [open $check_marked w]
foreach name [lsort [dict keys $marked]] {
  puts $channel $name
}
close $channel

puts "ECO check $check_name: [dict size $markers] markers, [llength $pairings] pair rerouted\
  and held nets ([join $check_types {, }]), [dict size $marked] nets marked, checker $seconds s"
