name,figure,value
anafi_lar,bench_pv_window_end_ns,49225
anafi_lar,bench_pv_window_start_ns,38985
anafi_lar,bench_sample_rate_msps,400
anafi_lar,bench_shot_period_min_cycles,9311
anafi_lar,bench_workload_window_end_ns,1.09968e+06
anafi_lar,bench_workload_window_start_ns,116835
anafi_lar,cell_area_um2,566604
anafi_lar,core_area_um2,3.50194e+06
anafi_lar,die_area_um2,7.2875e+06
anafi_lar,excepted_endpoints,9042
anafi_lar,exceptions,10
anafi_lar,hold_slack_ns,0.07961
anafi_lar,max_delays_ns,10
anafi_lar,period_ns,10
anafi_lar,power_mw,88.5685
anafi_lar,setup_slack_ns,0.505371
anafi_lar,synth_cells,25734
anafi_lar,timed_endpoints,59157
anafi_lar,wire_length_um,2.24892e+06
anafi_lar-clipped,bench_pv_window_end_ns,49225
anafi_lar-clipped,bench_pv_window_start_ns,38985
anafi_lar-clipped,bench_sample_rate_msps,400
anafi_lar-clipped,bench_shot_period_min_cycles,9311
anafi_lar-clipped,bench_workload_window_end_ns,1.09968e+06
anafi_lar-clipped,bench_workload_window_start_ns,116835
anafi_lar-clipped,cell_area_um2,566947
anafi_lar-clipped,core_area_um2,3.50194e+06
anafi_lar-clipped,die_area_um2,7.2875e+06
anafi_lar-clipped,excepted_endpoints,9046
anafi_lar-clipped,exceptions,10
anafi_lar-clipped,hold_slack_ns,0.07961
anafi_lar-clipped,max_delays_ns,10
anafi_lar-clipped,period_ns,10
anafi_lar-clipped,power_mw,88.5886
anafi_lar-clipped,setup_slack_ns,0.505358
anafi_lar-clipped,synth_cells,25739
anafi_lar-clipped,timed_endpoints,59183
anafi_lar-clipped,wire_length_um,2.25319e+06
