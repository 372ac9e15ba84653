name,figure,value
ddb_channel,bench_cycles,9231
ddb_channel,bench_pixels_per_kcycle,1000
ddb_channel,cell_area_um2,12457
ddb_channel,core_area_um2,29298.9
ddb_channel,die_area_um2,30832.4
ddb_channel,excepted_endpoints,482
ddb_channel,exceptions,16
ddb_channel,hold_slack_ns,-0.016051
ddb_channel,max_delays_ns,0.889
ddb_channel,period_ns,0.889
ddb_channel,power_mw,104.107
ddb_channel,setup_slack_ns,-1.5687
ddb_channel,synth_cells,72662
ddb_channel,timed_endpoints,56551
ddb_channel,wire_length_um,506263
