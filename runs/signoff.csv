name,figure,value
ddb_channel,bench_cycles,9231
ddb_channel,bench_pixels_per_kcycle,1000
ddb_channel,cell_area_um2,12209.6
ddb_channel,core_area_um2,29298.9
ddb_channel,die_area_um2,30832.4
ddb_channel,excepted_endpoints,438
ddb_channel,exceptions,17
ddb_channel,hold_slack_ns,0.001052
ddb_channel,max_delays_ns,0.889
ddb_channel,period_ns,0.889
ddb_channel,power_mw,105.018
ddb_channel,setup_slack_ns,0.0183
ddb_channel,synth_cells,73490
ddb_channel,timed_endpoints,56760
ddb_channel,wire_length_um,553616
ddb_channel_saturated,bench_cycles,9231
ddb_channel_saturated,bench_pixels_per_kcycle,1000
ddb_channel_saturated,cell_area_um2,12230.8
ddb_channel_saturated,core_area_um2,29298.9
ddb_channel_saturated,die_area_um2,30832.4
ddb_channel_saturated,excepted_endpoints,438
ddb_channel_saturated,exceptions,17
ddb_channel_saturated,hold_slack_ns,0.001016
ddb_channel_saturated,max_delays_ns,0.889
ddb_channel_saturated,period_ns,0.889
ddb_channel_saturated,power_mw,105.086
ddb_channel_saturated,setup_slack_ns,0.013217
ddb_channel_saturated,synth_cells,73494
ddb_channel_saturated,timed_endpoints,56862
ddb_channel_saturated,wire_length_um,554631
