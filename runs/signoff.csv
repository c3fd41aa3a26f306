name,figure,value
che,array_overhead_cycles,3
che,bench_chips_per_cycle,4
che,bench_slot_latency_cycles,1155
che,bench_user_slot_cycles,643
che,bench_workload_end_ns,2.00117e+06
che,bench_workload_start_ns,720576
che,bench_workload_users,112
che,cell_area_um2,1.59987e+06
che,core_area_um2,5.0624e+06
che,die_area_um2,5.2633e+06
che,excepted_endpoints,1118
che,exceptions,17
che,hold_slack_ns,0.034011
che,max_delays_ns,8.51
che,multicycles,3
che,period_ns,8.51
che,power_mw,74.7638
che,setup_slack_ns,0.034341
che,synth_cells,147181
che,timed_endpoints,53030
che,wire_length_um,6.68013e+06
che_eco1,array_overhead_cycles,3
che_eco1,bench_chips_per_cycle,4
che_eco1,bench_slot_latency_cycles,1155
che_eco1,bench_user_slot_cycles,643
che_eco1,bench_workload_end_ns,2.00117e+06
che_eco1,bench_workload_start_ns,720576
che_eco1,bench_workload_users,112
che_eco1,cell_area_um2,1.60194e+06
che_eco1,core_area_um2,5.0624e+06
che_eco1,die_area_um2,5.2633e+06
che_eco1,excepted_endpoints,1120
che_eco1,exceptions,17
che_eco1,hold_slack_ns,0.03401
che_eco1,max_delays_ns,8.51
che_eco1,multicycles,3
che_eco1,period_ns,8.51
che_eco1,power_mw,74.7832
che_eco1,setup_slack_ns,0.03431
che_eco1,synth_cells,146806
che_eco1,timed_endpoints,53040
che_eco1,wire_length_um,6.69766e+06
che_eco2,array_overhead_cycles,3
che_eco2,bench_chips_per_cycle,4
che_eco2,bench_slot_latency_cycles,1155
che_eco2,bench_user_slot_cycles,643
che_eco2,bench_workload_end_ns,2.00117e+06
che_eco2,bench_workload_start_ns,720576
che_eco2,bench_workload_users,112
che_eco2,cell_area_um2,1.60469e+06
che_eco2,core_area_um2,5.0624e+06
che_eco2,die_area_um2,5.2633e+06
che_eco2,excepted_endpoints,1120
che_eco2,exceptions,17
che_eco2,hold_slack_ns,0.034004
che_eco2,max_delays_ns,8.51
che_eco2,multicycles,3
che_eco2,period_ns,8.51
che_eco2,power_mw,74.7897
che_eco2,setup_slack_ns,0.034309
che_eco2,synth_cells,146868
che_eco2,timed_endpoints,53040
che_eco2,wire_length_um,6.73376e+06
