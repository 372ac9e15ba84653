# ============================================================================
# port_arrivals.tcl  Port register clock arrivals against the mean
# ============================================================================

# Sourced by a flow stage once the tree is built and the SDC read again.
# The mean is the one that the SDC's port budgets count from.
source /opt/signoff/sdc.tcl

# Clock, reset and mode inputs carry no budget against a register
set untimed_ports {clk hclk rst_n hresetn scan_en test_mode}

proc port_register_names {} {
  global untimed_ports
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $untimed_ports} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}

# Writes one line per port register and corner, and returns the number of
# registers further than limit_ps from their clock's mean.
proc report_port_arrivals {file limit_ps} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

  # Mean by clock and corner, in ps
  set means [dict create]
  set spreads [dict create]
  set clock_of [dict create]
  dict for {clock pins} $latencies {
    set sums [dict create]
    dict for {pin corners} $pins {
      dict set clock_of [get_full_name [get_cells -of_objects $pin]] [list $clock $pin]
      dict for {corner seconds} $corners {
        dict lappend sums $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $sums {
      dict set spreads $clock $corner $values
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }

  set channel [open $file w]
  puts $channel [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  dict for {clock corners} $means {
    dict for {corner mean} $corners {
      set values [dict get $spreads $clock $corner]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $channel [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner \
        [llength $values] $low $mean $high [expr {$high - $low}]]
      puts [format "CLOCK %s %s sinks %d insertion_min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $channel ""
  puts $channel [format "%-70s %-6s %-6s %10s %10s" register clock corner arrival_ps offset_ps]

  set outside {}
  set worst 0.0
  set count 0
  foreach name [port_register_names] {
    if {![dict exists $clock_of $name]} continue
    lassign [dict get $clock_of $name] clock pin
    dict for {corner seconds} [dict get $latencies $clock $pin] {
      set arrival [expr {$seconds * 1e12}]
      set offset [expr {$arrival - [dict get $means $clock $corner]}]
      puts $channel [format "%-70s %-6s %-6s %10.1f %10.1f" $name $clock $corner $arrival $offset]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) > $limit_ps} {
        lappend outside $name
      }
    }
    incr count
  }
  set outside [lsort -unique $outside]
  puts $channel ""
  puts $channel [format "port_registers        %d" $count]
  puts $channel [format "worst_offset_ps       %.1f" $worst]
  puts $channel [format "beyond_%d_ps          %d" $limit_ps [llength $outside]]
  close $channel
  puts [format "PORT_ARRIVALS registers %d worst_offset_ps %.1f beyond_limit %d" \
    $count $worst [llength $outside]]
  return [llength $outside]
}
