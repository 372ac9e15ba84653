# ============================================================================
# ddb_channel.shared.sdc  Derates, port electricals and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delay carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port electricals
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_n and hresetn are asynchronous to both clocks. Each enters a
# two-stage synchronizer, and in test mode feeds the reset registers and the
# port gates directly, so every path from the pin is bounded to one compute
# period and its hold check is dropped.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# Hold is meaningless on an asynchronous input; the bound above stays.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Bridge between hclk and clk
# ----------------------------------------------------------------------------

set bridge_request_sync     [get_cells u_bridge/u_request_sync/first_stage*]
set bridge_acknowledge_sync [get_cells u_bridge/u_acknowledge_sync/first_stage*]
set bridge_fabric_held      [get_cells u_bridge/held_*]
set bridge_compute_held     [get_cells {u_bridge/response_data* u_bridge/response_error*}]

# The request and acknowledge levels cross into two-stage synchronizers;
# the bound keeps their skew against the held words under one compute period.
set_max_delay 889 -ignore_clock_latency -to [get_pins -of_objects $bridge_request_sync -filter "direction == input && name == D"]
set_max_delay 889 -ignore_clock_latency -to [get_pins -of_objects $bridge_acknowledge_sync -filter "direction == input && name == D"]

# Synchronizer inputs are asynchronous, so hold is not checked on them.
set_false_path -hold -to [get_pins -of_objects $bridge_request_sync -filter "direction == input && name == D"]
set_false_path -hold -to [get_pins -of_objects $bridge_acknowledge_sync -filter "direction == input && name == D"]

# The held address and write data are stable while the synchronized request
# is high, so their paths into the compute domain are bounded, not timed.
set_max_delay 889 -ignore_clock_latency -from $bridge_fabric_held -to [get_clocks clk]

# Held words change only while the request is low; hold does not apply.
set_false_path -hold -from $bridge_fabric_held -to [get_clocks clk]

# The held read data is stable while the synchronized acknowledge is high,
# so its path into the fabric domain is bounded, not timed.
set_max_delay 889 -ignore_clock_latency -from $bridge_compute_held -to [get_clocks hclk]

# Held read data changes only while the acknowledge is low; no hold check.
set_false_path -hold -from $bridge_compute_held -to [get_clocks hclk]
