# ============================================================================
# saturated_common.tcl  Procedures of the saturation flag ECO
# ============================================================================

set eco_flop_master   SDFHx1_ASAP7_75t_L
set eco_gate_flavour  _ASAP7_75t_L
set eco_used_references [dict create]
set eco_new_cells {}

# The database keeps brackets inside a name escaped, as in u_solve/x\[3\]
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# State of a database
# ----------------------------------------------------------------------------

proc eco_net_pin_list {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Every cell with its master and place, and every signal net with its pins
proc eco_save_state {block file} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [eco_net_pin_list $net]
  }
  set channel [open $file w]
  puts $channel [list $cells $pins]
  close $channel
}

proc eco_load_state {file} {
  set channel [open $file r]
  set state [read $channel]
  close $channel
  return $state
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DLL|DHL|TIE|fakeram)} [[$inst getMaster] getName]]
}

proc eco_inst_location {inst} {
  return [$inst getLocation]
}

proc eco_driver_location {net} {
  set driver [eco_net_driver $net]
  if {$driver eq ""} {
    error "ECO: net [$net getName] has no driver"
  }
  return [[$driver getInst] getLocation]
}

# Output net of a pin, made and connected if the pin has none
proc eco_output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_db_name $name]]
    $iterm connect $net
  }
  return $net
}

# Every input pin on a net moves to a new net, which is returned
proc eco_split_loads {net name} {
  set moved [odb::dbNet_create [ord::get_db_block] [eco_db_name $name]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $moved
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# A gate placed at its anchor cell, legalized later. Its output drives the
# net given, or a new net of the name given, and the gate takes that name
# with _gate added, since a netlist can't give a cell and a net one name.
proc eco_gate {master name inputs anchor {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master$::eco_gate_flavour] [eco_db_name ${name}_gate]]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block [eco_db_name $name]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $output
}

# A scan flop on its reference register's leaf clock net and scan enable
proc eco_add_register {name reference} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_flop_master] [eco_db_name $name]]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet]
  }
  $inst setLocation {*}[$reference getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

# The clamp of one step as ~first & term, from a select of any form
proc eco_gated_term {select first_n name anchor} {
  lassign $select net term gating polarity
  if {$polarity eq "complement"} {
    set net [eco_gate INVx1 ${name}_inverse [list A $net] $anchor]
  }
  if {$gating eq "gated"} {
    return $net
  }
  return [eco_gate AND2x2 $name [list A $first_n B $net] $anchor]
}

# One select of the whole overflow, or the two one-sided ones together
proc eco_gated_clamp {selects first_n name anchor} {
  if {[llength $selects] == 1} {
    return [eco_gated_term [lindex $selects 0] $first_n $name $anchor]
  }
  set positive [eco_gated_term [lindex $selects 0] $first_n ${name}_positive $anchor]
  set negative [eco_gated_term [lindex $selects 1] $first_n ${name}_negative $anchor]
  return [eco_gate OR2x2 $name [list A $positive B $negative] $anchor]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain element that drives a scan input, through hold buffers
proc eco_scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nearest register whose scan input comes from a flop on its own leaf
proc eco_nearest_stitchable {candidates anchor} {
  lassign $anchor x y
  set best ""
  set best_distance 0
  foreach reg $candidates {
    if {[dict exists $::eco_used_references [$reg getName]]} continue
    set source [eco_scan_source [$reg findITerm SI]]
    if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} continue
    if {[[$source findITerm CLK] getNet] ne [[$reg findITerm CLK] getNet]} continue
    lassign [$reg getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $reg
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no register among [llength $candidates] candidates takes its scan input from its own leaf"
  }
  dict set ::eco_used_references [$best getName] 1
  return $best
}

# New register between the reference register and its chain source. The
# source net also feeds release 1.1's logic, so it is held in the repair
# stages, and the new scan input takes it through a buffer beside the new
# register: hold repair of the new shift path then has a net of its own.
proc eco_stitch_before {new reference} {
  set scan_in [$reference findITerm SI]
  set source_net [$scan_in getNet]
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$new getName]] {} name
  $scan_in disconnect
  eco_gate BUFx2 ${name}_scan_in [list A $source_net] $new [eco_output_net $new SI ${name}_scan_in]
  $scan_in connect [eco_output_net $new QN ${name}_n]
}

# ----------------------------------------------------------------------------
# Function of a net
# ----------------------------------------------------------------------------

# Liberty function of a cell's output pin as a Tcl expression over an array
# of input values, each a word of samples
set eco_expressions [dict create]

proc eco_pin_expression {master pin} {
  set key $master/$pin
  if {![dict exists $::eco_expressions $key]} {
    set port [lindex [get_lib_pins */$master/$pin] 0]
    set function [$port function]
    if {$function eq ""} {
      error "ECO: $master/$pin has no function"
    }
    set expression [string map {! ~ * & + |} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$values(\1)} expression
    dict set ::eco_expressions $key $expression
  }
  return [dict get $::eco_expressions $key]
}

proc eco_net_value {net} {
  set name [$net getName]
  if {[dict exists $::eco_leaves $name]} {
    return [dict get $::eco_leaves $name]
  }
  if {[info exists ::eco_memo($name)]} {
    if {$::eco_memo($name) eq "unknown"} {
      error "unknown"
    }
    return $::eco_memo($name)
  }
  set ::eco_memo($name) unknown
  set driver [eco_net_driver $net]
  if {$driver eq "" || [eco_sequential [$driver getInst]]} {
    error "unknown"
  }
  set inst [$driver getInst]
  array set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set values([[$iterm getMTerm] getName]) [eco_net_value [$iterm getNet]]
    }
  }
  set expression [eco_pin_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  set value [expr "($expression) & $::eco_mask"]
  set ::eco_memo($name) $value
  return $value
}

# Timing ends reached from the cells given through combinational cells,
# as a dict of full pin and port names
proc eco_fanout_ends {cells} {
  set ends [dict create]
  set seen [dict create]
  set queue {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net isSpecial] || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco_sequential $inst]} {
        dict set ends [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $ends
}

proc eco_fanin {net depth name} {
  upvar 1 $name found
  if {$depth == 0} {
    return
  }
  set driver [eco_net_driver $net]
  if {$driver eq "" || [eco_sequential [$driver getInst]]} {
    return
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial] || [dict exists $found [$input getName]]} continue
    dict set found [$input getName] $input
    eco_fanin $input [expr {$depth - 1}] found
  }
}

# Clamp select of one accumulator, found by its value on 64 random register
# values among the nets that feed the sum registers, six cells deep. The
# select is the overflow of sum plus product, or where synthesis split it,
# the two one-sided overflows toward each limit. Either may come in either
# polarity, alone, gated by the first phase (~first & term) or forced by
# it (first | term). The net with the most loads of each is taken.
# Registers are read from QN.
proc eco_random_word {samples} {
  set word 0
  for {set chunk 0} {$chunk < $samples} {incr chunk 16} {
    set word [expr {$word | (int(rand() * 65536) << $chunk)}]
  }
  return $word
}

proc eco_find_overflow {sum_regs product_regs first_n} {
  set samples 64
  set mask [expr {(1 << $samples) - 1}]
  set ::eco_mask $mask
  set ::eco_leaves [dict create]
  array unset ::eco_memo
  expr {srand(1022)}
  foreach group {sum product} regs [list $sum_regs $product_regs] {
    set words($group) {}
    foreach reg $regs {
      set word [eco_random_word $samples]
      lappend words($group) $word
      dict set ::eco_leaves [[[$reg findITerm QN] getNet] getName] [expr {~$word & $mask}]
    }
  }
  set first [eco_random_word $samples]
  dict set ::eco_leaves [$first_n getName] [expr {~$first & $mask}]

  set overflow 0
  for {set sample 0} {$sample < $samples} {incr sample} {
    set sum 0
    set product 0
    for {set bit 0} {$bit < 32} {incr bit} {
      set sum     [expr {$sum | ((([lindex $words(sum) $bit] >> $sample) & 1) << $bit)}]
      set product [expr {$product | ((([lindex $words(product) $bit] >> $sample) & 1) << $bit)}]
    }
    set total [expr {($sum + $product) & 0xFFFFFFFF}]
    set clamps [expr {($sum >> 31) == ($product >> 31) && ($total >> 31) != ($sum >> 31)}]
    set overflow [expr {$overflow | ($clamps << $sample)}]
  }
  set sign [lindex $words(sum) 31]
  if {$overflow == 0 || $overflow == $mask || ($overflow & $sign) == 0 || ($overflow & ~$sign) == 0} {
    error "ECO: random sums give no overflow contrast"
  }

  set forms [dict create]
  foreach term {overflow positive negative} word [list $overflow [expr {$overflow & ~$sign & $mask}] \
      [expr {$overflow & $sign}]] {
    foreach gating {alone gated forced} {
      switch $gating {
        alone  { set value $word }
        gated  { set value [expr {~$first & $word & $mask}] }
        forced { set value [expr {($first | $word) & $mask}] }
      }
      dict set forms $value [list $term $gating true]
      dict set forms [expr {~$value & $mask}] [list $term $gating complement]
    }
  }

  set candidates [dict create]
  foreach reg $sum_regs {
    eco_fanin [[$reg findITerm D] getNet] 6 candidates
  }
  set best [dict create]
  dict for {name net} $candidates {
    if {[catch {eco_net_value $net} value]} continue
    if {![dict exists $forms $value]} continue
    lassign [dict get $forms $value] term gating polarity
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict exists $best $term]} {
      lassign [dict get $best $term] best_net - - - best_loads
      if {$loads < $best_loads || ($loads == $best_loads && [string compare $name [$best_net getName]] > 0)} continue
    }
    dict set best $term [list $net $term $gating $polarity $loads]
  }
  if {[dict exists $best overflow]} {
    return [list [lrange [dict get $best overflow] 0 3]]
  }
  if {[dict exists $best positive] && [dict exists $best negative]} {
    return [list [lrange [dict get $best positive] 0 3] [lrange [dict get $best negative] 0 3]]
  }
  error "ECO: no clamp select among [dict size $candidates] nets ahead of [[lindex $sum_regs 0] getName]"
}

# ----------------------------------------------------------------------------
# Placement and reports
# ----------------------------------------------------------------------------

# Only the new cells move: every cell of release 1.1 is locked meanwhile
proc eco_legalize_new {block} {
  set new [dict create]
  foreach inst $::eco_new_cells {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_write_registers {file pairs} {
  set channel [open $file w]
  foreach {new reference} $pairs {
    puts $channel [join [list [$new getName] [$reference getName] [[[$reference findITerm CLK] getNet] getName]] "\t"]
  }
  close $channel
}

proc eco_write_edits {file edits} {
  set channel [open $file w]
  foreach edit $edits {
    puts $channel [join $edit "\t"]
  }
  close $channel
}

# Worst slack at the ECO's new ends: the new registers' data and scan
# inputs and the scan inputs of the registers they were stitched before
proc eco_report_new_paths {file pairs} {
  set pins {}
  foreach {new reference} $pairs {
    set new_name [string map {\\ {}} [$new getName]]
    set reference_name [string map {\\ {}} [$reference getName]]
    foreach end [list $new_name/D $new_name/SI $reference_name/SI] {
      set pin [get_pins -quiet $end]
      if {$pin eq ""} {
        error "ECO: no pin $end in the timing graph"
      }
      lappend pins $pin
    }
  }
  set channel [open $file w]
  puts $channel [format "%-8s %-6s %10s %8s" corner check worst_ps ends]
  set worst_all 1e9
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst 1e9
      set count 0
      foreach path [find_timing_paths -scenes $corner -path_delay $side -to $pins \
          -group_path_count 1000 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
        incr count
      }
      puts $channel [format "%-8s %-6s %10.1f %8d" $corner $check $worst $count]
      if {$check eq "hold"} {
        set worst_all [expr {min($worst_all, $worst)}]
      }
    }
  }
  puts $channel ""
  foreach path [find_timing_paths -scenes fast -path_delay min -to $pins -group_path_count 12 -endpoint_path_count 1] {
    puts $channel [format "%10.1f  %s <- %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $channel
  return $worst_all
}

proc eco_read_pairs {file} {
  set pairs {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] new reference
    set block [ord::get_db_block]
    lappend pairs [$block findInst $new] [$block findInst $reference]
  }
  close $channel
  return $pairs
}
