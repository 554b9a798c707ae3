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
