# ============================================================================
# eco_common.tcl  Procedures shared by the ECO sessions
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and timing
# ----------------------------------------------------------------------------

proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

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

# ----------------------------------------------------------------------------
# Steps and wiring
# ----------------------------------------------------------------------------

set ::eco_step_times {}

proc eco_step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::eco_step_times $name $seconds
  puts [format "ECO step %-16s %8.1f s" $name $seconds]
}

# Shapes of every routed signal net, for the check that the router left
# the other nets alone
proc eco_wire_shapes {block} {
  set shapes [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set text ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      append text $opcode [[$decoder getLayer] getName] " " [$decoder getPoint] ";"
    }
    dict set shapes [$net getName] $text
  }
  return $shapes
}

# The detailed router does not leave routed wiring alone. Read back from the
# database, run 14's clean routing showed 168 markers of the router's own
# checker in one 60 um square, and in run 13 the ECO's route ripped up nets
# that it had not been asked to touch and stopped on one of their pins
# (DRT-1231). Every net that keeps its wiring is therefore held: its wire
# is taken off, its shapes (patches included) become special wires that the
# router treats as fixed, and the wire goes back after the route.
#
# The special wires take the shape type STRIPE. With the type NONE the
# router's checker did not apply corner spacing or the end-of-line rules
# between an ordinary wire and a held one: on the first route of the repair
# on run 17's fixture, 12 of 12 sampled markers against held wiring, which
# the checker and sign-off's routing check report once the wiring is back,
# were not seen with the held nets as NONE wires (patches held or not) and
# all were seen as STRIPE wires. The router had routed beside them with 0
# violations by its count.
#
# A held net with a shape on M1 or M2, or a V1 via, within the access margin
# of a new, resized or moved cell would block that cell's pin access. Such a
# net is released and routed again with the changed nets.
set eco_access_margin 100
set eco_bin_size      2000

proc eco_bin_range {low high} {
  return [list [expr {$low / $::eco_bin_size}] [expr {$high / $::eco_bin_size}]]
}

# Changed cells, widened by the margin, filed in square bins
proc eco_changed_bins {insts} {
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $::eco_access_margin}]
    set y1 [expr {[$box yMin] - $::eco_access_margin}]
    set x2 [expr {[$box xMax] + $::eco_access_margin}]
    set y2 [expr {[$box yMax] + $::eco_access_margin}]
    lassign [eco_bin_range $x1 $x2] bx1 bx2
    lassign [eco_bin_range $y1 $y2] by1 by2
    for {set bx $bx1} {$bx <= $bx2} {incr bx} {
      for {set by $by1} {$by <= $by2} {incr by} {
        dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $bins
}

proc eco_near_changed {bins x1 y1 x2 y2} {
  lassign [eco_bin_range $x1 $x2] bx1 bx2
  lassign [eco_bin_range $y1 $y2] by1 by2
  for {set bx $bx1} {$bx <= $bx2} {incr bx} {
    for {set by $by1} {$by <= $by2} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach box [dict get $bins $bx,$by] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Patches of one wire (the router's RECT shapes), as {segment layer box}.
# The path iterator leaves them out, and neither Tcl wrapper returns a
# patch's offsets, so they are read from the wire's opcodes (14 is a patch,
# whose four offsets are the data of its opcode and the three after it) and
# placed at the point before them, which the decoder gives in turn. On run
# 17's fixture 54,596 nets carried 131,714 patches, and in the first route
# of the repair 28 of the 172 markers against held wiring lay on a held
# net's patch, which the router had not seen.
proc eco_wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {[llength $patches] >= [llength $offsets]} {
        error "net [[$wire getNet] getName]: more patches decoded than read"
      }
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      lassign $point x y
      lappend patches [list segment [$decoder getLayer] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "net [[$wire getNet] getName]: [llength $offsets] patches read, [llength $patches] decoded"
  }
  return $patches
}

# Shapes of one wire, as {segment layer box} and {via via x y bottom box},
# its patches included
proc eco_wire_boxes {wire} {
  set boxes [eco_wire_patches $wire]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set item   [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        lappend boxes [list via $via {*}[$shape getViaXY] $bottom \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list segment [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# M1, V1 or M2 shape near a changed cell
proc eco_disturbs_access {boxes bins} {
  foreach item $boxes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y bottom x1 y1 x2 y2
      if {$bottom ne "M1"} continue
    } else {
      lassign $item kind layer x1 y1 x2 y2
      if {[$layer getName] ni {M1 M2}} continue
    }
    if {[eco_near_changed $bins $x1 $y1 $x2 $y2]} {
      return 1
    }
  }
  return 0
}

# Holds every routed net outside the route set and returns a list of
# {net wire guides}. Nets that would block a changed cell's pins join the
# route set instead.
proc eco_hold_wiring {block route_set_name bins} {
  upvar 1 $route_set_name route_set
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $route_set [$net getName]]} {
      odb::dbWire_destroy $wire
      continue
    }
    set boxes [eco_wire_boxes $wire]
    if {[eco_disturbs_access $boxes $bins]} {
      dict set route_set [$net getName] access
      odb::dbWire_destroy $wire
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $boxes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $special $via $x $y STRIPE
      } else {
        lassign $item kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 STRIPE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

# The router also reads the guides of special nets and stops on those of a
# held net (DRT-0218), so they are kept aside and put back with the wire.
proc eco_release_wiring {held} {
  set box [odb::new_Rect 0 0 0 0]
  foreach item $held {
    lassign $item net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      $box init $x1 $y1 $x2 $y2
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  odb::delete_Rect $box
}

proc eco_guide_count {block} {
  set count 0
  foreach net [$block getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}

# With the access points stored in the database left in place, the router
# crashed writing points back after a route around held nets
# (dbITerm::setAccessPoint). They are cleared before each route, and the
# router computes new ones for the pins that it routes.
proc eco_clear_access_points {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}
