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
eps_part_2g4,bench_cycles,27147
eps_part_2g4,bench_edges_per_cycle,16
eps_part_2g4,bench_samples_per_cycle,16
eps_part_2g4,bench_start_latency_cycles,12
eps_part_2g4,bench_steady_end_ns,179212
eps_part_2g4,bench_steady_start_ns,165880
eps_part_2g4,cell_area_um2,280998
eps_part_2g4,core_area_um2,471980
eps_part_2g4,die_area_um2,876573
eps_part_2g4,excepted_endpoints,0
eps_part_2g4,exceptions,3
eps_part_2g4,hold_slack_ns,0.100563
eps_part_2g4,period_ns,6.666
eps_part_2g4,power_mw,42.6964
eps_part_2g4,setup_slack_ns,0.65437
eps_part_2g4,synth_cells,14885
eps_part_2g4,timed_endpoints,19037
eps_part_2g4,wire_length_um,966982
riomar_eps,bench_cycles,24387
riomar_eps,bench_edges_per_cycle,16
riomar_eps,bench_samples_per_cycle,16
riomar_eps,bench_start_latency_cycles,12
riomar_eps,bench_steady_end_ns,181152
riomar_eps,bench_steady_start_ns,166152
riomar_eps,cell_area_um2,208153
riomar_eps,core_area_um2,6.13611e+06
riomar_eps,die_area_um2,6.3425e+06
riomar_eps,excepted_endpoints,4946
riomar_eps,exceptions,13
riomar_eps,hold_slack_ns,0.067011
riomar_eps,max_delays_ns,47.5
riomar_eps,period_ns,7.5
riomar_eps,power_mw,165.227
riomar_eps,setup_slack_ns,0.512454
riomar_eps,synth_cells,7431
riomar_eps,timed_endpoints,17373
riomar_eps,wire_length_um,1.46713e+06
riomar_eps_2g4,bench_cycles,27147
riomar_eps_2g4,bench_edges_per_cycle,16
riomar_eps_2g4,bench_samples_per_cycle,16
riomar_eps_2g4,bench_start_latency_cycles,12
riomar_eps_2g4,bench_steady_end_ns,179212
riomar_eps_2g4,bench_steady_start_ns,165880
riomar_eps_2g4,cell_area_um2,210140
riomar_eps_2g4,core_area_um2,6.13611e+06
riomar_eps_2g4,die_area_um2,6.3425e+06
riomar_eps_2g4,excepted_endpoints,4948
riomar_eps_2g4,exceptions,13
riomar_eps_2g4,hold_slack_ns,0.073017
riomar_eps_2g4,max_delays_ns,46.666
riomar_eps_2g4,period_ns,6.666
riomar_eps_2g4,power_mw,185.266
riomar_eps_2g4,setup_slack_ns,0.633689
riomar_eps_2g4,synth_cells,7541
riomar_eps_2g4,timed_endpoints,17373
riomar_eps_2g4,wire_length_um,1.46913e+06
riomar_eps_eco,bench_cycles,24387
riomar_eps_eco,bench_edges_per_cycle,16
riomar_eps_eco,bench_samples_per_cycle,16
riomar_eps_eco,bench_start_latency_cycles,12
riomar_eps_eco,bench_steady_end_ns,181152
riomar_eps_eco,bench_steady_start_ns,166152
riomar_eps_eco,cell_area_um2,208153
riomar_eps_eco,core_area_um2,6.13611e+06
riomar_eps_eco,die_area_um2,6.3425e+06
riomar_eps_eco,excepted_endpoints,4948
riomar_eps_eco,exceptions,13
riomar_eps_eco,hold_slack_ns,0.066963
riomar_eps_eco,max_delays_ns,47.5
riomar_eps_eco,period_ns,7.5
riomar_eps_eco,power_mw,165.228
riomar_eps_eco,setup_slack_ns,0.512454
riomar_eps_eco,synth_cells,7445
riomar_eps_eco,timed_endpoints,17373
riomar_eps_eco,wire_length_um,1.47116e+06
