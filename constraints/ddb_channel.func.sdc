# ============================================================================
# ddb_channel.func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, so flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: reset synchronizers in the path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ddb_channel.shared.sdc]

# ----------------------------------------------------------------------------
# Scan lockup latches
# ----------------------------------------------------------------------------

# A lockup latch hands scan data from one clock to the other, which only
# matters in shift. In functional mode its path joins two asynchronous
# clocks, so it gets the crossing bound instead of a cycle relation. The
# latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # Functional mode: scan data between the clocks is bounded, not timed.
  set_max_delay 889 -ignore_clock_latency -from $lockup_latches

  # No hold relation exists between asynchronous clocks.
  set_false_path -hold -from $lockup_latches
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]
set fabric_outside  [at_mean_arrival hclk]

# Camera stream
set_input_delay  {*}$compute_outside -max 444 [get_ports {img_valid img_data[*]}]
set_input_delay  {*}$compute_outside -min 0   [get_ports {img_valid img_data[*]}]
set_output_delay {*}$compute_outside -max 444 [get_ports img_ready]
set_output_delay {*}$compute_outside -min 0   [get_ports img_ready]

# Reference stream
set_input_delay  {*}$compute_outside -max 356 [get_ports {ref_valid ref_data[*]}]
set_input_delay  {*}$compute_outside -min 0   [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$compute_outside -max 356 [get_ports ref_ready]
set_output_delay {*}$compute_outside -min 0   [get_ports ref_ready]

# Records
set_input_delay  {*}$compute_outside -max 400 [get_ports rec_ready]
set_input_delay  {*}$compute_outside -min 0   [get_ports rec_ready]
set_output_delay {*}$compute_outside -max 400 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$compute_outside -min 0   [get_ports {rec_valid rec_data[*]}]

# Pass-through bus
set_input_delay  {*}$compute_outside -max 400 [get_ports {thru_in[*]}]
set_input_delay  {*}$compute_outside -min 0   [get_ports {thru_in[*]}]
set_output_delay {*}$compute_outside -max 400 [get_ports {thru_out[*]}]
set_output_delay {*}$compute_outside -min 0   [get_ports {thru_out[*]}]

# Scan ports, 40% of the compute period
set scan_budget [expr {0.4 * 889}]
set_input_delay  {*}$compute_outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$compute_outside -min 0            [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$compute_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$compute_outside -min 0            [get_ports {scan_out[*]}]

# AHB-Lite
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs
