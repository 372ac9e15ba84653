# ============================================================================
# eco_held_rules_probe.tcl  Does the router's checker see held wiring?
# ============================================================================

# A probe for the repair ECO, not a check of the design. It reads a routed
# database of the repair's first route, takes a sample of the markers that
# the ECO's spacing check reported between a rerouted and a held net, turns
# the held nets of those markers into special wiring as PROBE_MODE says, and
# asks drt::check_drc, in a 1 um frame around each marker, whether it still
# reports the marker. The router checks its own wiring with the same code,
# so a marker that the checker does not see here is one that the router
# cannot see during the ECO's route either.
#
# PROBE_MODE:
#   regular       the wiring as it is (every marker should be seen)
#   none          path shapes and vias as special wires of type NONE, the
#                 held form of the repair before commit cfd802e
#   none_patches  as none, with the wire's patches
#   none_rects    as none_patches, with each via's metal also as rectangles
#   stripe_paths  path shapes and patches of type STRIPE, vias NONE
#   stripe        every shape of type STRIPE, the held form from cfd802e on
#   obstruction   every shape as a routing obstruction
#
# Environment: FLOW_BUILD (the build folder), PROBE_DATABASE (a database in
# it, without .odb), PROBE_REPORT (the ECO's spacing report of that route,
# <name>.spacing.rpt, beside its <name>.rerouted.rpt), PROBE_SAMPLES
# (markers sampled, evenly over the report; default 12), SDC_FILES and
# NUM_CORES as for every flow script. It prints one PROBE line per marker
# and a total, and fails when the report lists no pairing marker.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]

set mode     $::env(PROBE_MODE)
set report   $::env(PROBE_REPORT)
set samples  [expr {[info exists ::env(PROBE_SAMPLES)] ? $::env(PROBE_SAMPLES) : 12}]
set modes    {regular none none_patches none_rects stripe_paths stripe obstruction}
if {$mode ni $modes} {
  error "PROBE_MODE must be one of $modes, not $mode"
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

set rerouted [dict create]
set channel [open [regsub {\.spacing\.rpt$} $report .rerouted.rpt] r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> name]} {
    dict set rerouted $name 1
  }
}
close $channel

set pairings {}
set channel [open $report r]
foreach line [split [read $channel] "\n"] {
  set fields [split $line |]
  if {[llength $fields] != 4} continue
  lassign [lmap field $fields {string trim $field}] type layer where sources
  if {![regexp {\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $where -> x1 y1 x2 y2]} {
    error "unparsed marker: $line"
  }
  set held {}
  foreach source [split $sources] {
    if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $rerouted $name]} {
      lappend held $name
    }
  }
  lappend pairings [list $type $layer [list $x1 $y1 $x2 $y2] $held]
}
close $channel
if {[llength $pairings] == 0} {
  error "$report lists no pairing marker"
}
set step [expr {max(1, [llength $pairings] / $samples)}]
set markers {}
for {set index 0} {$index < [llength $pairings] && [llength $markers] < $samples} {incr index $step} {
  lappend markers [lindex $pairings $index]
}

# ----------------------------------------------------------------------------
# Held form
# ----------------------------------------------------------------------------

read_db $build_dir/$::env(PROBE_DATABASE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc probe_rectangle {net swire layer x1 y1 x2 y2 type} {
  if {$swire eq "obstruction"} {
    odb::dbObstruction_create [$net getBlock] $layer $x1 $y1 $x2 $y2
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
  }
}

set held_nets [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 3}]]]
if {$mode ne "regular"} {
  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held net $name is not in the database"
    }
    set wire     [$net getWire]
    set patches  [eco_wire_patches $wire]
    set boxes    [lrange [eco_wire_boxes $wire] [llength $patches] end]
    if {$mode ni {none}} {
      set boxes [concat $patches $boxes]
    }
    set path_type [expr {[string match stripe* $mode] ? "STRIPE" : "NONE"}]
    set via_type  [expr {$mode eq "stripe" ? "STRIPE" : "NONE"}]
    set swire [expr {$mode eq "obstruction" ? "obstruction" : [odb::dbSWire_create $net ROUTED]}]
    foreach item $boxes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        if {$mode in {none_rects obstruction}} {
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$mode eq "none_rects" && [$layer getType] ne "ROUTING"} continue
            probe_rectangle $net $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          }
        }
        if {$mode ne "obstruction"} {
          odb::dbSBox_create $swire $via $x $y $via_type
        }
      } else {
        lassign $item kind layer x1 y1 x2 y2
        probe_rectangle $net $swire $layer $x1 $y1 $x2 $y2 $path_type
      }
    }
    $net clearGuides
    odb::dbWire_destroy $wire
    if {$mode ne "obstruction"} {
      $net setSpecial
    }
  }
}

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

set output [file join $report_dir eco_held_rules_probe_$mode.drc.rpt]
set seen 0
foreach marker $markers {
  lassign $marker type layer box held
  lassign $box x1 y1 x2 y2
  set frame [list [expr {round(($x1 - 1.0) * 1000)}] [expr {round(($y1 - 1.0) * 1000)}] \
                  [expr {round(($x2 + 1.0) * 1000)}] [expr {round(($y2 + 1.0) * 1000)}]]
  drt::check_drc -output_file $output -box $frame
  set channel [open $output r]
  set text [read $channel]
  close $channel
  set found 0
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> kind]} continue
    if {$kind eq $type &&
        [regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> a b c d on]} {
      if {$on eq $layer && abs($a - $x1) < 0.0015 && abs($b - $y1) < 0.0015 &&
          abs($c - $x2) < 0.0015 && abs($d - $y2) < 0.0015} {
        set found 1
      }
    }
  }
  incr seen $found
  puts "PROBE $mode {$type} $layer $box [expr {$found ? {seen} : {not seen}}]"
}
file delete $output
puts "PROBE $mode: $seen of [llength $markers] markers seen"
