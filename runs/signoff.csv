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
pimb-compact,cell_area_um2,8274.78
pimb-compact,core_area_um2,21167.4
pimb-compact,die_area_um2,22477.9
pimb-compact,excepted_endpoints,3116
pimb-compact,exceptions,19
pimb-compact,hold_slack_ns,0.01146
pimb-compact,max_delays_ns,2
pimb-compact,period_ns,1
pimb-compact,power_mw,83.0052
pimb-compact,setup_slack_ns,0.039073
pimb-compact,synth_cells,48869
pimb-compact,timed_endpoints,48699
pimb-compact,wire_length_um,341601
pimb-eco,bench_latency_cycles,21
pimb-eco,bench_samples_per_kcycle,500
pimb-eco,bench_traffic_end_ns,68121
pimb-eco,bench_traffic_start_ns,63051
pimb-eco,cell_area_um2,8421.77
pimb-eco,core_area_um2,27436.6
pimb-eco,die_area_um2,28926.1
pimb-eco,excepted_endpoints,3116
pimb-eco,exceptions,19
pimb-eco,hold_slack_ns,0.014088
pimb-eco,max_delays_ns,2
pimb-eco,period_ns,1
pimb-eco,power_mw,83.1336
pimb-eco,setup_slack_ns,0.032825
pimb-eco,synth_cells,48869
pimb-eco,timed_endpoints,48699
pimb-eco,wire_length_um,380952
pimb-fast,bench_latency_cycles,21
pimb-fast,bench_samples_per_kcycle,500
pimb-fast,bench_traffic_end_ns,67645
pimb-fast,bench_traffic_start_ns,63031
pimb-fast,cell_area_um2,8619.46
pimb-fast,core_area_um2,27436.6
pimb-fast,die_area_um2,28926.1
pimb-fast,excepted_endpoints,3116
pimb-fast,exceptions,19
pimb-fast,hold_slack_ns,0.011051
pimb-fast,max_delays_ns,3.6
pimb-fast,period_ns,0.909
pimb-fast,power_mw,91.6335
pimb-fast,setup_slack_ns,0.025653
pimb-fast,synth_cells,50696
pimb-fast,timed_endpoints,48699
pimb-fast,wire_length_um,385351
pimb-low,bench_latency_cycles,21
pimb-low,bench_samples_per_kcycle,500
pimb-low,bench_traffic_end_ns,68121
pimb-low,bench_traffic_start_ns,63051
pimb-low,cell_area_um2,8518.79
pimb-low,core_area_um2,27436.6
pimb-low,die_area_um2,28926.1
pimb-low,excepted_endpoints,3116
pimb-low,exceptions,19
pimb-low,hold_slack_ns,0.014292
pimb-low,max_delays_ns,3.8
pimb-low,period_ns,1
pimb-low,power_mw,65.654
pimb-low,setup_slack_ns,0.028144
pimb-low,synth_cells,48929
pimb-low,timed_endpoints,48753
pimb-low,wire_length_um,370244
