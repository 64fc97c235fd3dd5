name,figure,value
mfc-base,bench_cycles,4371
mfc-base,bench_get_cycles,2048
mfc-base,bench_get_lines,512
mfc-base,bench_get_retire_cycles,8
mfc-base,bench_line_trackers,96
mfc-base,bench_put_cycles,2048
mfc-base,bench_put_forward_cycles,8
mfc-base,bench_put_lines,512
mfc-base,bench_round_trip_cycles,184
mfc-base,bench_snoop_response_cycles,5
mfc-base,cell_area_um2,15422.8
mfc-base,core_area_um2,33184.1
mfc-base,die_area_um2,33987.1
mfc-base,excepted_endpoints,0
mfc-base,exceptions,4
mfc-base,get_cycles_per_line,4
mfc-base,hold_slack_ns,0.00781
mfc-base,period_ns,0.952
mfc-base,power_mw,257.357
mfc-base,put_cycles_per_line,4
mfc-base,round_trip_shortfall_cycles,8
mfc-base,setup_slack_ns,0.063902
mfc-base,synth_cells,80235
mfc-base,timed_endpoints,82776
mfc-base,wire_length_um,916349
