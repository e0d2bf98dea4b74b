name,figure,value
eps_part,bench_cycles,24387
eps_part,bench_edges_per_cycle,16
eps_part,bench_samples_per_cycle,16
eps_part,bench_start_latency_cycles,12
eps_part,bench_steady_end_ns,181152
eps_part,bench_steady_start_ns,166152
eps_part,cell_area_um2,279311
eps_part,core_area_um2,471980
eps_part,die_area_um2,876573
eps_part,excepted_endpoints,0
eps_part,exceptions,3
eps_part,hold_slack_ns,0.06093
eps_part,period_ns,7.5
eps_part,power_mw,38.0087
eps_part,setup_slack_ns,0.801262
eps_part,synth_cells,14802
eps_part,timed_endpoints,19037
eps_part,wire_length_um,959718
