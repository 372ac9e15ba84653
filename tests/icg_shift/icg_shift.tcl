# ============================================================================
# icg_shift.tcl  Shift hold behind a clock gate, four ways to hold it
# ============================================================================

# Usage: sta -no_splash -exit icg_shift.tcl (from this folder)

set here [file dirname [info script]]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_verilog $here/icg_shift.v
link_design icg_shift

create_clock -name clk -period 5000 [get_ports clk]
set_input_delay  0 -clock clk [get_ports {enable scan_en scan_in data}]
set_output_delay 0 -clock clk [get_ports scan_out]

proc report_case {name} {
  puts "case $name"
  report_edges -from u_gate/CLK -to u_gate/GCLK
  report_arrival second/CLK
  set paths [find_timing_paths -path_delay min -to second/SI]
  if {[llength $paths]} {
    puts [format "result %-12s second/SI hold slack %.2f ps" $name [get_property [lindex $paths 0] slack]]
  } else {
    puts [format "result %-12s second/SI untimed" $name]
  }
  puts ""
}

# Enable and test enable free
report_case free

# Test enable held at 1, as in shift
set_case_analysis 1 [get_ports scan_en]
report_case port_se
unset_case_analysis [get_ports scan_en]

# Functional enable held at 1
set_case_analysis 1 [get_ports enable]
report_case port_ena
unset_case_analysis [get_ports enable]

# Only the flops' scan enables held at 1, the gate's left free
set_case_analysis 1 [get_pins {first/SE second/SE}]
report_case flop_se
unset_case_analysis [get_pins {first/SE second/SE}]

# Port at 1 as in shift, the gate's own SE pin at 0, which wins
set_case_analysis 0 [get_pins u_gate/SE]
set_case_analysis 1 [get_ports scan_en]
report_case gate_se_0
