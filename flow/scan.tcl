# ============================================================================
# scan.tcl  Replace every flip-flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_pdn.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH of the same drive and flavour
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it. Each
# flop is rebuilt under its own name with the same nets, and SI stays open
# until the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      incr kept
      puts "SCAN not replaced: [$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

global_connect

puts "SCAN flops_replaced $swapped"
puts "SCAN flops_not_replaced $kept"
if {$kept > 0} {
  error "$kept sequential cells have no scan twin"
}

set channel [open $report_dir/4_scan.swap.rpt w]
puts $channel "flops_replaced     $swapped"
puts $channel "flops_not_replaced $kept"
close $channel

write_db $build_dir/4_scan.odb
