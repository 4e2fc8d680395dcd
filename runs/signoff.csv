name,figure,value
almach_dpd,bench_capture_interval_cycles,8
almach_dpd,bench_iteration_cycles,8348
almach_dpd,bench_lanes,4
almach_dpd,bench_residual_latency_cycles,19
almach_dpd,capture_interval_excess_cycles,0
almach_dpd,cell_area_um2,17507.6
almach_dpd,core_area_um2,70222.5
almach_dpd,die_area_um2,72669.6
almach_dpd,excepted_endpoints,372
almach_dpd,exceptions,16
almach_dpd,hold_slack_ns,0.010184
almach_dpd,iteration_overhead_cycles,156
almach_dpd,max_delays_ns,10.8696
almach_dpd,period_ns,0.869565
almach_dpd,setup_slack_ns,0.007344
almach_dpd,synth_cells,97603
almach_dpd,timed_endpoints,86005
almach_dpd,wire_length_um,1.02462e+06
