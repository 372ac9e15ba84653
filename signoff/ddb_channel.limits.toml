# GLANDON-DDB channel: limits of the specification
kind = "block"
kit = "asap7"
cells = 106000                   # ceiling: twice the estimate of 53,000

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer = "M7"                 # M8 and M9 carry only power

[power]
macro_mw.fakeram_256x64 = 2.5    # assumed SRAM power for the drop

[timing]
max_delay_ns = 0.889             # bridge crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Reference stream
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Camera stream
[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Records
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Pass-through bus
[[timing.port]]
name = ["thru_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# Outline fixed at RTL freeze (RTL 3b33bbc): 215.055 x 143.370 um
[[goal]]
figure = "die_area_um2"
max = 30832.5
