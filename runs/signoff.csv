name,figure,value
almach_dpd,bench_capture_interval_cycles,8
almach_dpd,bench_iteration_cycles,8348
almach_dpd,bench_lanes,4
almach_dpd,bench_residual_latency_cycles,19
almach_dpd,capture_interval_excess_cycles,0
almach_dpd,cell_area_um2,17355.1
almach_dpd,core_area_um2,70222.5
almach_dpd,die_area_um2,72669.6
almach_dpd,excepted_endpoints,332
almach_dpd,exceptions,11
almach_dpd,hold_slack_ns,0.003656
almach_dpd,iteration_overhead_cycles,156
almach_dpd,max_delays_ns,10.8696
almach_dpd,period_ns,0.869565
almach_dpd,power_mw,110.817
almach_dpd,setup_slack_ns,0.031198
almach_dpd,synth_cells,97467
almach_dpd,timed_endpoints,106597
almach_dpd,wire_length_um,1.01559e+06
almach_dpd8,bench_capture_interval_cycles,4
almach_dpd8,bench_iteration_cycles,4243
almach_dpd8,bench_lanes,8
almach_dpd8,bench_residual_latency_cycles,19
almach_dpd8,capture_interval_excess_cycles,0
almach_dpd8,cell_area_um2,6782.76
almach_dpd8,core_area_um2,80326.3
almach_dpd8,die_area_um2,82942.6
almach_dpd8,die_aspect_ratio,1.98021
almach_dpd8,excepted_endpoints,352
almach_dpd8,exceptions,11
almach_dpd8,hold_slack_ns,0.010534
almach_dpd8,iteration_overhead_cycles,147
almach_dpd8,max_delays_ns,10.8333
almach_dpd8,period_ns,0.833333
almach_dpd8,power_mw,151.288
almach_dpd8,setup_slack_ns,0.019165
almach_dpd8,synth_cells,33809
almach_dpd8,timed_endpoints,40987
almach_dpd8,wire_length_um,574139
almach_dpd8_lane,bench_capture_interval_cycles,4
almach_dpd8_lane,bench_iteration_cycles,4243
almach_dpd8_lane,bench_lanes,8
almach_dpd8_lane,bench_residual_latency_cycles,19
almach_dpd8_lane,cell_area_um2,2390.51
almach_dpd8_lane,core_area_um2,3264.05
almach_dpd8_lane,die_area_um2,6469.4
almach_dpd8_lane,excepted_endpoints,0
almach_dpd8_lane,exceptions,1
almach_dpd8_lane,hold_slack_ns,0.010423
almach_dpd8_lane,period_ns,0.833333
almach_dpd8_lane,power_mw,15.3735
almach_dpd8_lane,setup_slack_ns,0.025563
almach_dpd8_lane,synth_cells,13496
almach_dpd8_lane,timed_endpoints,13126
almach_dpd8_lane,wire_length_um,103846
almach_dpd_eco,bench_capture_interval_cycles,8
almach_dpd_eco,bench_iteration_cycles,8348
almach_dpd_eco,bench_lanes,4
almach_dpd_eco,bench_residual_latency_cycles,19
almach_dpd_eco,capture_interval_excess_cycles,0
almach_dpd_eco,cell_area_um2,17380.5
almach_dpd_eco,core_area_um2,70222.5
almach_dpd_eco,die_area_um2,72669.6
almach_dpd_eco,excepted_endpoints,332
almach_dpd_eco,exceptions,11
almach_dpd_eco,hold_slack_ns,0.007264
almach_dpd_eco,iteration_overhead_cycles,156
almach_dpd_eco,max_delays_ns,10.8333
almach_dpd_eco,period_ns,0.833333
almach_dpd_eco,power_mw,112.496
almach_dpd_eco,setup_slack_ns,0.014336
almach_dpd_eco,synth_cells,97467
almach_dpd_eco,timed_endpoints,106597
almach_dpd_eco,wire_length_um,1.01723e+06
almach_dpd_metal,bench_capture_interval_cycles,8
almach_dpd_metal,bench_iteration_cycles,8348
almach_dpd_metal,bench_lanes,4
almach_dpd_metal,bench_residual_latency_cycles,19
almach_dpd_metal,capture_interval_excess_cycles,0
almach_dpd_metal,cell_area_um2,17380.5
almach_dpd_metal,core_area_um2,70222.5
almach_dpd_metal,die_area_um2,72669.6
almach_dpd_metal,excepted_endpoints,332
almach_dpd_metal,exceptions,11
almach_dpd_metal,hold_slack_ns,0.007264
almach_dpd_metal,iteration_overhead_cycles,156
almach_dpd_metal,max_delays_ns,10.8333
almach_dpd_metal,period_ns,0.833333
almach_dpd_metal,power_mw,112.497
almach_dpd_metal,setup_slack_ns,0.014337
almach_dpd_metal,synth_cells,97910
almach_dpd_metal,timed_endpoints,106597
almach_dpd_metal,wire_length_um,1.0177e+06
