name,figure,value
pimb,bench_latency_cycles,21
pimb,bench_samples_per_kcycle,500
pimb,bench_traffic_end_ns,68101
pimb,bench_traffic_start_ns,63031
pimb,cell_area_um2,8698.38
pimb,core_area_um2,27436.6
pimb,die_area_um2,28926.1
pimb,excepted_endpoints,3062
pimb,exceptions,19
pimb,hold_slack_ns,0.013863
pimb,max_delays_ns,2
pimb,period_ns,1
pimb,power_mw,84.7994
pimb,setup_slack_ns,0.035793
pimb,synth_cells,48564
pimb,timed_endpoints,48540
pimb,wire_length_um,379344
pimb-compact,bench_latency_cycles,21
pimb-compact,bench_samples_per_kcycle,500
pimb-compact,bench_traffic_end_ns,68121
pimb-compact,bench_traffic_start_ns,63051
pimb-compact,cell_area_um2,8289.5
pimb-compact,core_area_um2,21167.4
pimb-compact,die_area_um2,22477.9
pimb-compact,excepted_endpoints,3110
pimb-compact,exceptions,19
pimb-compact,hold_slack_ns,0.012516
pimb-compact,max_delays_ns,2
pimb-compact,period_ns,1
pimb-compact,power_mw,82.1982
pimb-compact,setup_slack_ns,0.04047
pimb-compact,synth_cells,49111
pimb-compact,timed_endpoints,48687
pimb-compact,wire_length_um,343532
pimb-eco,bench_latency_cycles,21
pimb-eco,bench_samples_per_kcycle,500
pimb-eco,bench_traffic_end_ns,68121
pimb-eco,bench_traffic_start_ns,63051
pimb-eco,cell_area_um2,8831.32
pimb-eco,core_area_um2,27436.6
pimb-eco,die_area_um2,28926.1
pimb-eco,excepted_endpoints,3110
pimb-eco,exceptions,19
pimb-eco,hold_slack_ns,0.011866
pimb-eco,max_delays_ns,2
pimb-eco,period_ns,1
pimb-eco,power_mw,85.3459
pimb-eco,setup_slack_ns,0.035792
pimb-eco,synth_cells,49111
pimb-eco,timed_endpoints,48687
pimb-eco,wire_length_um,424644
pimb-fast,bench_latency_cycles,21
pimb-fast,bench_samples_per_kcycle,500
pimb-fast,bench_traffic_end_ns,67645
pimb-fast,bench_traffic_start_ns,63031
pimb-fast,cell_area_um2,8438.29
pimb-fast,core_area_um2,27436.6
pimb-fast,die_area_um2,28926.1
pimb-fast,excepted_endpoints,3110
pimb-fast,exceptions,19
pimb-fast,hold_slack_ns,0.010557
pimb-fast,max_delays_ns,3.6
pimb-fast,period_ns,0.909
pimb-fast,power_mw,91.4408
pimb-fast,setup_slack_ns,0.024631
pimb-fast,synth_cells,50482
pimb-fast,timed_endpoints,48687
pimb-fast,wire_length_um,385227
pimb-low,bench_latency_cycles,21
pimb-low,bench_samples_per_kcycle,500
pimb-low,bench_traffic_end_ns,68121
pimb-low,bench_traffic_start_ns,63051
pimb-low,cell_area_um2,8498
pimb-low,core_area_um2,27436.6
pimb-low,die_area_um2,28926.1
pimb-low,excepted_endpoints,3110
pimb-low,exceptions,19
pimb-low,hold_slack_ns,0.01399
pimb-low,max_delays_ns,3.8
pimb-low,period_ns,1
pimb-low,power_mw,65.7021
pimb-low,setup_slack_ns,0.035672
pimb-low,synth_cells,48710
pimb-low,timed_endpoints,48741
pimb-low,wire_length_um,372240
