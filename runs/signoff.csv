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
mfc-base,cell_area_um2,16084.1
mfc-base,core_area_um2,33184.1
mfc-base,die_area_um2,33987.1
mfc-base,excepted_endpoints,0
mfc-base,exceptions,4
mfc-base,get_cycles_per_line,4
mfc-base,hold_slack_ns,0.013155
mfc-base,period_ns,0.952
mfc-base,power_mw,258.375
mfc-base,put_cycles_per_line,4
mfc-base,round_trip_shortfall_cycles,8
mfc-base,setup_slack_ns,0.087159
mfc-base,synth_cells,80224
mfc-base,timed_endpoints,83144
mfc-base,wire_length_um,981308
