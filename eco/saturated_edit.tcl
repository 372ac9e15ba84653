# ============================================================================
# saturated_edit.tcl  Saturation flag and ID revision on release 1.1
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] saturated_common.tcl]

set base_dir $::env(ECO_BASE)

load_corner_stage $base_dir/6_final.odb {slow}
set block [ord::get_db_block]
remove_fillers

# Release 1.1's cells and net pins, which the route stage compares with
eco_save_state $block $build_dir/eco_base.state

# ----------------------------------------------------------------------------
# Registers by RTL name
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
    dict set registers [string map {\\ {}} $rtl_name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in release 1.1's database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

set edits {}
set new_registers {}

# ----------------------------------------------------------------------------
# Lane flags
# ----------------------------------------------------------------------------

set lane_flags {}
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane"
  set first_n [pin_net [register $prefix/product_first] QN]

  set selects {}
  set lane_sums {}
  foreach {sum product} {sum1 product_a sum2 product_b} {
    set sum_regs {}
    set product_regs {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend sum_regs [register $prefix/$sum\[$bit\]]
      lappend product_regs [register $prefix/$product\[$bit\]]
    }
    set found [eco_find_overflow $sum_regs $product_regs $first_n]
    foreach select $found {
      lassign $select net term gating polarity
      puts "ECO $prefix $sum clamp select [$net getName] ($term, $gating, $polarity)"
      lappend edits [list clamp_select $prefix/$sum [$net getName] $term $gating $polarity]
    }
    lappend selects $found
    lappend lane_sums {*}$sum_regs
  }
  lassign $selects selects_a selects_b

  # Beside the sum register nearest to the first clamp select
  set reference [eco_nearest_stitchable $lane_sums [eco_driver_location [lindex $selects_a 0 0]]]
  set flag [eco_add_register $prefix/saturated\$_SDFF_PP0_ $reference]
  lappend new_registers $flag $reference
  set flag_n [eco_output_net $flag QN $prefix/saturated_n]

  # next = (~first & flag) | (~first & overflow_a) | (~first & overflow_b)
  set value   [eco_gate INVx1 $prefix/saturated [list A $flag_n] $flag]
  set clamp_a [eco_gated_clamp $selects_a $first_n $prefix/saturated_clamp_a $flag]
  set clamp_b [eco_gated_clamp $selects_b $first_n $prefix/saturated_clamp_b $flag]
  set next    [eco_gate AO211x2 $prefix/saturated_next \
    [list A1 $first_n A2 $value B $clamp_a C $clamp_b] $flag]
  [$flag findITerm D] connect $next
  lappend lane_flags $value
}

# ----------------------------------------------------------------------------
# Serializer hold
# ----------------------------------------------------------------------------

set pixel_anchor [eco_inst_location [register u_solve/pixel_control\[20\]]]
set held_flags {}
for {set part 1} {$part < 4} {incr part} {
  set index [expr {$part - 1}]
  set candidates {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend candidates [register "u_solve/held_sum1\[[expr {32 * $index + $bit}]\]"]
  }
  set reference [eco_nearest_stitchable $candidates $pixel_anchor]
  set held [eco_add_register "u_solve/held_saturated\[$index\]\$_DFF_P_" $reference]
  lappend new_registers $held $reference
  [$held findITerm D] connect [lindex $lane_flags $part]
  set held_n [eco_output_net $held QN "u_solve/held_saturated_n\[$index\]"]
  lappend held_flags [eco_gate INVx1 "u_solve/held_saturated_value\[$index\]" [list A $held_n] $held]
}

# ----------------------------------------------------------------------------
# Stage 0
# ----------------------------------------------------------------------------

# The lane select is what the pixel register keeps in control bits 1:0
set lane_0 [pin_net [register u_solve/pixel_control\[0\]] D]
set lane_1 [pin_net [register u_solve/pixel_control\[1\]] D]

set candidates {}
for {set bit 0} {$bit < 21} {incr bit} {
  lappend candidates [register u_solve/pixel_control\[$bit\]]
}
set reference [eco_nearest_stitchable $candidates $pixel_anchor]
set pixel [eco_add_register u_solve/pixel_control\[21\]\$_DFF_P_ $reference]
lappend new_registers $pixel $reference

lassign $held_flags held_1 held_2 held_3
set lane_0_n [eco_gate INVx1 u_solve/pixel_saturated_lane_0_n [list A $lane_0] $pixel]
set lane_1_n [eco_gate INVx1 u_solve/pixel_saturated_lane_1_n [list A $lane_1] $pixel]
set low  [eco_gate AO22x1 u_solve/pixel_saturated_low \
  [list A1 $lane_0 A2 $held_1 B1 $lane_0_n B2 [lindex $lane_flags 0]] $pixel]
set high [eco_gate AO22x1 u_solve/pixel_saturated_high \
  [list A1 $lane_0 A2 $held_3 B1 $lane_0_n B2 $held_2] $pixel]
set selected [eco_gate AO22x1 u_solve/pixel_saturated \
  [list A1 $lane_1 A2 $high B1 $lane_1_n B2 $low] $pixel]
[$pixel findITerm D] connect $selected

# ----------------------------------------------------------------------------
# Stages 1 to 15
# ----------------------------------------------------------------------------

set previous $pixel
set previous_n [eco_output_net $pixel QN u_solve/pixel_control_n\[21\]]
for {set stage 1} {$stage < 16} {incr stage} {
  set prefix "u_solve/carry_stage\[$stage\].control"
  set candidates {}
  for {set bit 0} {$bit < 21} {incr bit} {
    if {[dict exists $registers $prefix\[$bit\]]} {
      lappend candidates [register $prefix\[$bit\]]
    }
  }
  set reference [eco_nearest_stitchable $candidates [eco_inst_location $previous]]
  set carried [eco_add_register $prefix\[21\]\$_DFF_P_ $reference]
  lappend new_registers $carried $reference
  [$carried findITerm D] connect [eco_gate INVx1 $prefix\[21\]_value [list A $previous_n] $carried]
  set previous $carried
  set previous_n [eco_output_net $carried QN $prefix\[21\]_n]
}

# ----------------------------------------------------------------------------
# Stage 16, record bit 22
# ----------------------------------------------------------------------------

set candidates {}
for {set bit 0} {$bit < 22} {incr bit} {
  if {[dict exists $registers u_solve/record_data\[$bit\]]} {
    lappend candidates [register u_solve/record_data\[$bit\]]
  }
}
set reference [eco_nearest_stitchable $candidates [eco_inst_location $previous]]
set record [eco_add_register u_solve/record_data\[22\]\$_DFF_P_ $reference]
lappend new_registers $record $reference
[$record findITerm D] connect [eco_gate INVx1 u_solve/record_data_value\[22\] [list A $previous_n] $record]
set record_n [eco_output_net $record QN u_solve/record_data_n\[22\]]

# The record FIFO took bit 22 from tie cells. Each tie net keeps its FIFO
# pins and is driven from the new record register instead.
set ties [dict create]
foreach entry {0 1 2} {
  set net [pin_net [register u_records/entry\[$entry\].data\[22\]] D]
  set driver [eco_net_driver $net]
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: entry $entry of record bit 22 is not driven by a tie cell"
  }
  dict set ties [[$driver getInst] getName] $net
}
set count 0
dict for {tie net} $ties {
  set inst [$block findInst $tie]
  set pins [expr {[llength [$net getITerms]] - 1}]
  odb::dbInst_destroy $inst
  eco_gate INVx1 u_solve/record_data_out\[22\]_$count [list A $record_n] $record $net
  lappend edits [list tie_removed $tie [$net getName] $pins]
  incr count
}

# ----------------------------------------------------------------------------
# ID revision
# ----------------------------------------------------------------------------

# Only the ID register sets read-data bit 24, so that net is the ID decode.
# Bit 8 of the read path is ORed with it ahead of its loads.
set decode [$block findNet [eco_db_name "access_read_data\[24\]"]]
set bit_8  [$block findNet [eco_db_name "access_read_data\[8\]"]]
if {$decode eq "NULL" || $bit_8 eq "NULL"} {
  error "ECO: read-data nets of the register file not found"
}

# The decode reaches the new gate through a buffer beside its driver. The
# decode net then stays short, and the long branch to bit 8 is a net of its
# own that repair can buffer. In run 22 the gate stood 97 um from the
# decode, and repair_design could not buffer the decode net itself because
# its other loads are held (RSZ-3006).
set decode_branch [eco_gate BUFx2 u_regs/identifier_decode [list A $decode] \
  [[eco_net_driver $decode] getInst]]
set bit_8_loads [eco_split_loads $bit_8 u_regs/identifier_read_data_8]
eco_gate OR2x2 u_regs/identifier_revision [list A $bit_8 B $decode_branch] \
  [[eco_net_driver $bit_8] getInst] $bit_8_loads
lappend edits [list id_revision [$bit_8 getName] [$decode getName]]

# ----------------------------------------------------------------------------
# Scan stitching, placement and output
# ----------------------------------------------------------------------------

foreach {new reference} $new_registers {
  eco_stitch_before $new $reference
  lappend edits [list register [$new getName] [$reference getName] [[pin_net $reference CLK] getName]]
}

global_connect
eco_legalize_new $block

# Wires of nets whose pins changed go now, so that later sessions estimate
# those nets from global routes like the new ones
lassign [eco_load_state $build_dir/eco_base.state] base_cells base_pins
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {![dict exists $base_pins [$net getName]] || [dict get $base_pins [$net getName]] ne [eco_net_pin_list $net]} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO edit: wires of $unwired changed nets removed"

eco_write_registers $report_dir/eco_registers.tsv $new_registers
eco_write_edits $report_dir/eco_edits.rpt $edits
puts "ECO edit: [expr {[llength $new_registers] / 2}] registers and\
  [expr {[llength $::eco_new_cells] - [llength $new_registers] / 2}] gates added, [dict size $ties] tie cells removed"
write_db $build_dir/7_1_edit.odb
