# ============================================================================
# dump_layout.tcl  Layout facts for the floorplan check, as JSON
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stitch.tcl]

set stage $::env(DUMP_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::units}]]
}

proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $report_dir/$stage.layout.json w]
puts $out "\{"
puts $out "\"stage\": [quoted $stage],"
puts $out "\"die\": [box_list [$block getDieArea]],"
puts $out "\"core\": [box_list [$block getCoreArea]],"
puts $out "\"settings\": \{\"signal_layers\": [quoted $signal_layers], \"clock_layers\": [quoted $clock_layers]\},"

# ----------------------------------------------------------------------------
# Macros, blockages and rows
# ----------------------------------------------------------------------------

set items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set halo_text "null"
  if {$halo ne "NULL"} {
    set halo_text "\[[um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]\]"
  }
  lappend items "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [[$inst getMaster] getName]], \"box\": [box_list [$inst getBBox]], \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]], \"halo\": $halo_text\}"
}
puts $out "\"macros\": \[[join $items ,\n]\],"

set items {}
foreach blockage [$block getBlockages] {
  set soft [expr {[$blockage isSoft] ? "true" : "false"}]
  lappend items "\{\"box\": [box_list [$blockage getBBox]], \"soft\": $soft\}"
}
puts $out "\"blockages\": \[[join $items ,\n]\],"

set items {}
foreach row [$block getRows] {
  lappend items [box_list [$row getBBox]]
}
puts $out "\"rows\": \[[join $items ,\n]\],"

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placed [expr {[$inst isPlaced] ? "true" : "false"}]
  lappend items "\[[quoted [$master getName]], [box_list [$inst getBBox]], $placed\]"
}
puts $out "\"cells\": \[[join $items ,\n]\],"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set items {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend items "\{\"name\": [quoted [$bterm getName]], \"net\": [quoted [$bterm getSigType]], \"layer\": [quoted [[$box getTechLayer] getName]], \"box\": [box_list $box]\}"
    }
  }
}
puts $out "\"pins\": \[[join $items ,\n]\],"

# ----------------------------------------------------------------------------
# Wiring layers
# ----------------------------------------------------------------------------

# A routed wire is read through the decoder, which gives the layer of every
# point and patch. dbWire has no getShapes in Tcl, which only a routed
# database reaches.
set signal_wire_layers [dict create]
set supply_wire_layers [dict create]
set decoder [odb::dbWireDecoder]
set drawn [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set supply_wire_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $drawn} {
      dict set signal_wire_layers [[$decoder getLayer] getName] 1
    }
  }
}
puts $out "\"signal_wire_layers\": \[[join [lmap layer [dict keys $signal_wire_layers] {quoted $layer}] ,]\],"
puts $out "\"supply_wire_layers\": \[[join [lmap layer [dict keys $supply_wire_layers] {quoted $layer}] ,]\],"

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan input through buffers and lockups
# ----------------------------------------------------------------------------

# Scan successors of a net: SI pins, lockup D pins and scan output ports,
# reached through buffer and inverter trees.
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^DLL} $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_single_input $master_name]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc is_sync_first {inst} {
  if {![regexp {^(.*)/first_stage} [$inst getName] -> parent]} {
    return 0
  }
  foreach next [registers_fed_by [[$inst findITerm QN] getNet]] {
    if {[string match "$parent/data_out*" [$next getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set elements {}
  set end "none"
  set problem ""
  set successors [scan_successors [$bterm getNet]]
  set steps 0
  while {1} {
    if {[llength $successors] != 1} {
      set problem "[llength $successors] scan successors after [llength $elements] elements"
      break
    }
    lassign [lindex $successors 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      set clock [clock_root [$object findITerm CLK]]
      set first [is_sync_first $object]
      lappend elements "\[\"flop\", [quoted [$object getName]], [quoted $clock], $first\]"
      set successors [scan_successors [[$object findITerm QN] getNet]]
    } else {
      set clock [clock_root [$object findITerm CLK]]
      lappend elements "\[\"lockup\", [quoted [$object getName]], [quoted $clock], 0\]"
      set successors [scan_successors [[$object findITerm Q] getNet]]
    }
    if {[incr steps] > 200000} {
      set problem "chain does not end"
      break
    }
  }
  lappend chains "\{\"index\": $chain, \"end\": [quoted $end], \"problem\": [quoted $problem], \"elements\": \[[join $elements ,]\]\}"
}
puts $out "\"chains\": \[[join $chains ,\n]\],"

# Scan flops and the source of their scan enables. The root is traced once
# for each enable net: before repair one net feeds every scan flop, and
# tracing it from each flop took 9 minutes.
set scan_flops 0
set enable_off 0
set enable_roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  incr scan_flops
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set key [expr {$net eq "NULL" ? "NULL" : [$net getId]}]
  if {![dict exists $enable_roots $key]} {
    dict set enable_roots $key [clock_root $enable]
  }
  if {[dict get $enable_roots $key] ne "scan_en"} {
    incr enable_off
  }
}
puts $out "\"scan_flops\": $scan_flops,"
puts $out "\"scan_enable_not_from_port\": $enable_off"
puts $out "\}"
close $out
