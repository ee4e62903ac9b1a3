name,figure,value
rtu_tile,bench_child_testers,4
rtu_tile,bench_cold_cache_l1_requests,157
rtu_tile,bench_cold_cache_misses,166
rtu_tile,bench_cold_ray_node_tests_per_cycle,1.93
rtu_tile,bench_fp_cases,350
rtu_tile,bench_fp_large_ties,312
rtu_tile,bench_fp_tie_cases,800
rtu_tile,bench_fp_tie_updates,200
rtu_tile,bench_fp_true_hits,299
rtu_tile,bench_group_dispatch_cycles,8
rtu_tile,bench_packet_fullness,8
rtu_tile,bench_ray_node_tests_per_cycle,3.365
rtu_tile,bench_refill_l1_requests,37
rtu_tile,bench_stall_end_ns,14139
rtu_tile,bench_stall_pulse_cycles,1670
rtu_tile,bench_stall_pulse_misses,1070
rtu_tile,bench_stall_start_ns,12807
rtu_tile,bench_stalled_cycles,1732
rtu_tile,bench_steady_end_ns,12534
rtu_tile,bench_steady_start_ns,1409
rtu_tile,cell_area_um2,5707.2
rtu_tile,core_area_um2,12236.6
rtu_tile,die_area_um2,12719.1
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.007307
rtu_tile,period_ns,0.888889
rtu_tile,power_mw,25.3637
rtu_tile,setup_slack_ns,0.03449
rtu_tile,synth_cells,34889
rtu_tile,timed_endpoints,22464
rtu_tile,wire_length_um,192623
rtu_top,bench_child_testers,4
rtu_top,bench_cold_cache_l1_requests,157
rtu_top,bench_cold_cache_misses,166
rtu_top,bench_cold_ray_node_tests_per_cycle,1.93
rtu_top,bench_fp_cases,350
rtu_top,bench_fp_large_ties,312
rtu_top,bench_fp_tie_cases,800
rtu_top,bench_fp_tie_updates,200
rtu_top,bench_fp_true_hits,299
rtu_top,bench_group_dispatch_cycles,8
rtu_top,bench_packet_fullness,8
rtu_top,bench_ray_node_tests_per_cycle,3.365
rtu_top,bench_refill_l1_requests,37
rtu_top,bench_stall_end_ns,14139
rtu_top,bench_stall_pulse_cycles,1670
rtu_top,bench_stall_pulse_misses,1070
rtu_top,bench_stall_start_ns,12807
rtu_top,bench_stalled_cycles,1732
rtu_top,bench_steady_end_ns,12534
rtu_top,bench_steady_start_ns,1409
rtu_top,cell_area_um2,23804.2
rtu_top,core_area_um2,188042
rtu_top,die_area_um2,189937
rtu_top,excepted_endpoints,1316
rtu_top,exceptions,14
rtu_top,hold_slack_ns,0.005417
rtu_top,max_delays_ns,0.888889
rtu_top,period_ns,0.888889
rtu_top,power_mw,410.501
rtu_top,setup_slack_ns,0.003424
rtu_top,synth_cells,86364
rtu_top,timed_endpoints,109506
rtu_top,wire_length_um,2.40509e+06
