name,figure,value
ddb_channel,bench_cycles,9231
ddb_channel,bench_pixels_per_kcycle,1000
ddb_channel,cell_area_um2,13479
ddb_channel,core_area_um2,29416
ddb_channel,die_area_um2,30948.7
ddb_channel,excepted_endpoints,470
ddb_channel,exceptions,17
ddb_channel,hold_slack_ns,0.002132
ddb_channel,max_delays_ns,0.889
ddb_channel,period_ns,0.889
ddb_channel,power_mw,105.976
ddb_channel,setup_slack_ns,0.010563
ddb_channel,synth_cells,73470
ddb_channel,timed_endpoints,56702
ddb_channel,wire_length_um,533007
