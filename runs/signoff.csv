name,figure,value
ls_quad,bench_quadrant_accesses_per_cycle,0.7362
ls_quad,bench_workload_end_ns,5011.25
ls_quad,bench_workload_start_ns,11.25
ls_quad,cell_area_um2,2607.24
ls_quad,core_area_um2,28680.4
ls_quad,die_area_um2,29051.1
ls_quad,excepted_endpoints,0
ls_quad,exceptions,1
ls_quad,hold_slack_ns,0.014529
ls_quad,period_ns,1.25
ls_quad,power_mw,22.9731
ls_quad,setup_slack_ns,0.1913
ls_quad,synth_cells,9630
ls_quad,timed_endpoints,28811
ls_quad,wire_length_um,384207
ls_quad_900,bench_quadrant_accesses_per_cycle,0.7362
ls_quad_900,bench_workload_end_ns,5011.25
ls_quad_900,bench_workload_start_ns,11.25
ls_quad_900,cell_area_um2,2607.24
ls_quad_900,core_area_um2,28680.4
ls_quad_900,die_area_um2,29051.1
ls_quad_900,excepted_endpoints,0
ls_quad_900,exceptions,1
ls_quad_900,hold_slack_ns,0.014529
ls_quad_900,period_ns,1.111
ls_quad_900,power_mw,25.6953
ls_quad_900,setup_slack_ns,0.0564
ls_quad_900,synth_cells,9630
ls_quad_900,timed_endpoints,28811
ls_quad_900,wire_length_um,384207
ls_sched,bench_idle_end_ns,7514.53
ls_sched,bench_idle_start_ns,6014.53
ls_sched,bench_sustained_accesses_per_cycle,2.9577
ls_sched,bench_unblocked_read_latency_cycles,8
ls_sched,bench_workload_end_ns,5913.28
ls_sched,bench_workload_start_ns,913.281
ls_sched,cell_area_um2,2880.19
ls_sched,core_area_um2,5916.91
ls_sched,die_area_um2,6257.09
ls_sched,excepted_endpoints,0
ls_sched,exceptions,1
ls_sched,hold_slack_ns,0.012855
ls_sched,period_ns,1.25
ls_sched,power_mw,7.47496
ls_sched,setup_slack_ns,0.184009
ls_sched,synth_cells,14978
ls_sched,timed_endpoints,22854
ls_sched,wire_length_um,167131
ls_sched_900,bench_idle_end_ns,7514.53
ls_sched_900,bench_idle_start_ns,6014.53
ls_sched_900,bench_sustained_accesses_per_cycle,2.9577
ls_sched_900,bench_unblocked_read_latency_cycles,8
ls_sched_900,bench_workload_end_ns,5913.28
ls_sched_900,bench_workload_start_ns,913.281
ls_sched_900,cell_area_um2,2880.19
ls_sched_900,core_area_um2,5916.91
ls_sched_900,die_area_um2,6257.09
ls_sched_900,excepted_endpoints,0
ls_sched_900,exceptions,1
ls_sched_900,hold_slack_ns,0.012855
ls_sched_900,period_ns,1.111
ls_sched_900,power_mw,8.39978
ls_sched_900,setup_slack_ns,0.049109
ls_sched_900,synth_cells,14978
ls_sched_900,timed_endpoints,22854
ls_sched_900,wire_length_um,167131
ls_sched_final,bench_idle_end_ns,7514.53
ls_sched_final,bench_idle_start_ns,6014.53
ls_sched_final,bench_sustained_accesses_per_cycle,2.9552
ls_sched_final,bench_unblocked_read_latency_cycles,8
ls_sched_final,bench_workload_end_ns,5913.28
ls_sched_final,bench_workload_start_ns,913.281
ls_sched_final,cell_area_um2,3310.65
ls_sched_final,core_area_um2,5916.91
ls_sched_final,die_area_um2,6257.09
ls_sched_final,excepted_endpoints,0
ls_sched_final,exceptions,1
ls_sched_final,hold_slack_ns,0.021596
ls_sched_final,period_ns,1.25
ls_sched_final,power_mw,7.94356
ls_sched_final,setup_slack_ns,0.18301
ls_sched_final,synth_cells,17947
ls_sched_final,timed_endpoints,23164
ls_sched_final,wire_length_um,187188
ls_sched_final_900,bench_idle_end_ns,7514.53
ls_sched_final_900,bench_idle_start_ns,6014.53
ls_sched_final_900,bench_sustained_accesses_per_cycle,2.9552
ls_sched_final_900,bench_unblocked_read_latency_cycles,8
ls_sched_final_900,bench_workload_end_ns,5913.28
ls_sched_final_900,bench_workload_start_ns,913.281
ls_sched_final_900,cell_area_um2,3310.65
ls_sched_final_900,core_area_um2,5916.91
ls_sched_final_900,die_area_um2,6257.09
ls_sched_final_900,excepted_endpoints,0
ls_sched_final_900,exceptions,1
ls_sched_final_900,hold_slack_ns,0.021596
ls_sched_final_900,period_ns,1.111
ls_sched_final_900,power_mw,8.92638
ls_sched_final_900,setup_slack_ns,0.04811
ls_sched_final_900,synth_cells,17947
ls_sched_final_900,timed_endpoints,23164
ls_sched_final_900,wire_length_um,187188
ukiah_ls,bench_idle_end_ns,7514.53
ukiah_ls,bench_idle_start_ns,6014.53
ukiah_ls,bench_sustained_accesses_per_cycle,2.9577
ukiah_ls,bench_unblocked_read_latency_cycles,8
ukiah_ls,bench_workload_end_ns,5913.28
ukiah_ls,bench_workload_start_ns,913.281
ukiah_ls,cell_area_um2,1662.4
ukiah_ls,core_area_um2,150944
ukiah_ls,die_area_um2,154349
ukiah_ls,excepted_endpoints,28
ukiah_ls,exceptions,9
ukiah_ls,hold_slack_ns,0.012481
ukiah_ls,max_delays_ns,3.75
ukiah_ls,period_ns,1.25
ukiah_ls,power_mw,106.187
ukiah_ls,setup_slack_ns,0.163718
ukiah_ls,synth_cells,3753
ukiah_ls,timed_endpoints,10689
ukiah_ls,wire_length_um,420950
ukiah_ls_eco1,bench_idle_end_ns,7514.53
ukiah_ls_eco1,bench_idle_start_ns,6014.53
ukiah_ls_eco1,bench_sustained_accesses_per_cycle,2.9577
ukiah_ls_eco1,bench_unblocked_read_latency_cycles,8
ukiah_ls_eco1,bench_workload_end_ns,5913.28
ukiah_ls_eco1,bench_workload_start_ns,913.281
ukiah_ls_eco1,cell_area_um2,1662.4
ukiah_ls_eco1,core_area_um2,150944
ukiah_ls_eco1,die_area_um2,154349
ukiah_ls_eco1,excepted_endpoints,28
ukiah_ls_eco1,exceptions,9
ukiah_ls_eco1,hold_slack_ns,0.012481
ukiah_ls_eco1,max_delays_ns,3.75
ukiah_ls_eco1,period_ns,1.25
ukiah_ls_eco1,power_mw,106.188
ukiah_ls_eco1,setup_slack_ns,0.163728
ukiah_ls_eco1,synth_cells,3764
ukiah_ls_eco1,timed_endpoints,10694
ukiah_ls_eco1,wire_length_um,421624
ukiah_ls_eco1_900,bench_idle_end_ns,7514.53
ukiah_ls_eco1_900,bench_idle_start_ns,6014.53
ukiah_ls_eco1_900,bench_sustained_accesses_per_cycle,2.9577
ukiah_ls_eco1_900,bench_unblocked_read_latency_cycles,8
ukiah_ls_eco1_900,bench_workload_end_ns,5913.28
ukiah_ls_eco1_900,bench_workload_start_ns,913.281
ukiah_ls_eco1_900,cell_area_um2,1662.4
ukiah_ls_eco1_900,core_area_um2,150944
ukiah_ls_eco1_900,die_area_um2,154349
ukiah_ls_eco1_900,excepted_endpoints,28
ukiah_ls_eco1_900,exceptions,9
ukiah_ls_eco1_900,hold_slack_ns,0.012481
ukiah_ls_eco1_900,max_delays_ns,7.083
ukiah_ls_eco1_900,period_ns,1.111
ukiah_ls_eco1_900,power_mw,118.842
ukiah_ls_eco1_900,setup_slack_ns,0.028828
ukiah_ls_eco1_900,synth_cells,3764
ukiah_ls_eco1_900,timed_endpoints,10694
ukiah_ls_eco1_900,wire_length_um,421624
ukiah_ls_final,bench_idle_end_ns,7514.53
ukiah_ls_final,bench_idle_start_ns,6014.53
ukiah_ls_final,bench_sustained_accesses_per_cycle,2.9552
ukiah_ls_final,bench_unblocked_read_latency_cycles,8
ukiah_ls_final,bench_workload_end_ns,5913.28
ukiah_ls_final,bench_workload_start_ns,913.281
ukiah_ls_final,cell_area_um2,1698.56
ukiah_ls_final,core_area_um2,150944
ukiah_ls_final,die_area_um2,154349
ukiah_ls_final,excepted_endpoints,28
ukiah_ls_final,exceptions,9
ukiah_ls_final,hold_slack_ns,0.012481
ukiah_ls_final,max_delays_ns,3.75
ukiah_ls_final,period_ns,1.25
ukiah_ls_final,power_mw,106.749
ukiah_ls_final,setup_slack_ns,0.164066
ukiah_ls_final,synth_cells,3753
ukiah_ls_final,timed_endpoints,10689
ukiah_ls_final,wire_length_um,421206
ukiah_ls_final_eco1,bench_idle_end_ns,7514.53
ukiah_ls_final_eco1,bench_idle_start_ns,6014.53
ukiah_ls_final_eco1,bench_sustained_accesses_per_cycle,2.9552
ukiah_ls_final_eco1,bench_unblocked_read_latency_cycles,8
ukiah_ls_final_eco1,bench_workload_end_ns,5913.28
ukiah_ls_final_eco1,bench_workload_start_ns,913.281
ukiah_ls_final_eco1,cell_area_um2,1698.56
ukiah_ls_final_eco1,core_area_um2,150944
ukiah_ls_final_eco1,die_area_um2,154349
ukiah_ls_final_eco1,excepted_endpoints,28
ukiah_ls_final_eco1,exceptions,9
ukiah_ls_final_eco1,hold_slack_ns,0.012481
ukiah_ls_final_eco1,max_delays_ns,3.75
ukiah_ls_final_eco1,period_ns,1.25
ukiah_ls_final_eco1,power_mw,106.751
ukiah_ls_final_eco1,setup_slack_ns,0.164076
ukiah_ls_final_eco1,synth_cells,3764
ukiah_ls_final_eco1,timed_endpoints,10694
ukiah_ls_final_eco1,wire_length_um,421882
ukiah_ls_final_eco1_900,bench_idle_end_ns,7514.53
ukiah_ls_final_eco1_900,bench_idle_start_ns,6014.53
ukiah_ls_final_eco1_900,bench_sustained_accesses_per_cycle,2.9552
ukiah_ls_final_eco1_900,bench_unblocked_read_latency_cycles,8
ukiah_ls_final_eco1_900,bench_workload_end_ns,5913.28
ukiah_ls_final_eco1_900,bench_workload_start_ns,913.281
ukiah_ls_final_eco1_900,cell_area_um2,1698.56
ukiah_ls_final_eco1_900,core_area_um2,150944
ukiah_ls_final_eco1_900,die_area_um2,154349
ukiah_ls_final_eco1_900,excepted_endpoints,28
ukiah_ls_final_eco1_900,exceptions,9
ukiah_ls_final_eco1_900,hold_slack_ns,0.012481
ukiah_ls_final_eco1_900,max_delays_ns,7.083
ukiah_ls_final_eco1_900,period_ns,1.111
ukiah_ls_final_eco1_900,power_mw,119.474
ukiah_ls_final_eco1_900,setup_slack_ns,0.029176
ukiah_ls_final_eco1_900,synth_cells,3764
ukiah_ls_final_eco1_900,timed_endpoints,10694
ukiah_ls_final_eco1_900,wire_length_um,421882
