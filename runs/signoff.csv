name,figure,value
pimb,bench_latency_cycles,21
pimb,bench_samples_per_kcycle,500
pimb,bench_traffic_end_ns,68101
pimb,bench_traffic_start_ns,63031
pimb,cell_area_um2,8327.91
pimb,core_area_um2,27436.6
pimb,die_area_um2,28926.1
pimb,excepted_endpoints,2044
pimb,exceptions,13
pimb,hold_slack_ns,0.003997
pimb,max_delays_ns,2
pimb,period_ns,1
pimb,power_mw,83.6689
pimb,setup_slack_ns,0.038386
pimb,synth_cells,48564
pimb,timed_endpoints,32358
pimb,wire_length_um,365917
