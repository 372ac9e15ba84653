# ============================================================================
# hold_netlist.tcl  Netlist and clock branches for the hold-cell report
# ============================================================================

# Writes one line per placed cell with its pins and nets, one per port, and
# one per clocked cell with its leaf net and the clock gate above it.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set channel [open $::env(HOLD_NETLIST) w]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Cells and pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend pins "$direction[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $channel [join [concat [list cell [$inst getName] [$master getName]] $pins] \t]
}

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $channel [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

# Clock leaf and gate of every clocked cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set leaf [$net getName]
  set gate root
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  puts $channel [join [list clock [$inst getName] $leaf $gate] \t]
}
close $channel
