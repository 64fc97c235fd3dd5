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
mfc-base,cell_area_um2,15679.8
mfc-base,core_area_um2,33184.1
mfc-base,die_area_um2,33987.1
mfc-base,excepted_endpoints,0
mfc-base,exceptions,4
mfc-base,get_cycles_per_line,4
mfc-base,hold_slack_ns,0.014407
mfc-base,period_ns,0.952
mfc-base,power_mw,258.333
mfc-base,put_cycles_per_line,4
mfc-base,round_trip_shortfall_cycles,8
mfc-base,setup_slack_ns,0.068022
mfc-base,synth_cells,80224
mfc-base,timed_endpoints,83144
mfc-base,wire_length_um,964134
mfc-eco,bench_cycles,4371
mfc-eco,bench_get_cycles,2048
mfc-eco,bench_get_lines,512
mfc-eco,bench_get_retire_cycles,8
mfc-eco,bench_line_trackers,96
mfc-eco,bench_put_cycles,2048
mfc-eco,bench_put_forward_cycles,8
mfc-eco,bench_put_lines,512
mfc-eco,bench_round_trip_cycles,184
mfc-eco,bench_snoop_response_cycles,5
mfc-eco,cell_area_um2,15705.9
mfc-eco,core_area_um2,33184.1
mfc-eco,die_area_um2,33987.1
mfc-eco,eco_added_or_resized,250
mfc-eco,excepted_endpoints,0
mfc-eco,exceptions,4
mfc-eco,get_cycles_per_line,4
mfc-eco,hold_slack_ns,0.012548
mfc-eco,period_ns,0.952
mfc-eco,power_mw,258.391
mfc-eco,put_cycles_per_line,4
mfc-eco,round_trip_shortfall_cycles,8
mfc-eco,setup_slack_ns,0.024888
mfc-eco,synth_cells,80204
mfc-eco,timed_endpoints,83212
mfc-eco,wire_length_um,967914
