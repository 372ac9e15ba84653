# ============================================================================
# ddb_channel.shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: raw resets in place of the synchronized ones.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the tester holds the compute reset released while it shifts.
# With test_mode high, rst_n reaches the stream ports' gates without a
# register; the shared bound of one functional period from rst_n cannot
# also carry the 40% output budget of the 5 ns shift clock.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] ddb_channel.shared.sdc]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the period from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]
set fabric_outside  [at_mean_arrival hclk]
set shift_budget    [expr {0.4 * 5000}]

# Camera, reference and records streams
set compute_inputs  [get_ports {img_valid img_data[*] ref_valid ref_data[*] rec_ready}]
set compute_outputs [get_ports {img_ready ref_ready rec_valid rec_data[*]}]
set_input_delay  {*}$compute_outside -max $shift_budget $compute_inputs
set_input_delay  {*}$compute_outside -min 0             $compute_inputs
set_output_delay {*}$compute_outside -max $shift_budget $compute_outputs
set_output_delay {*}$compute_outside -min 0             $compute_outputs

# Pass-through bus
set_input_delay  {*}$compute_outside -max $shift_budget [get_ports {thru_in[*]}]
set_input_delay  {*}$compute_outside -min 0             [get_ports {thru_in[*]}]
set_output_delay {*}$compute_outside -max $shift_budget [get_ports {thru_out[*]}]
set_output_delay {*}$compute_outside -min 0             [get_ports {thru_out[*]}]

# Scan ports
set_input_delay  {*}$compute_outside -max $shift_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$compute_outside -min 0             [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$compute_outside -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$compute_outside -min 0             [get_ports {scan_out[*]}]

# AHB-Lite
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_outside -max $shift_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0             $ahb_inputs
set_output_delay {*}$fabric_outside -max $shift_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0             $ahb_outputs
