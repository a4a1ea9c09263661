name,figure,value
anafi_lar,bench_pv_window_end_ns,49225
anafi_lar,bench_pv_window_start_ns,38985
anafi_lar,bench_sample_rate_msps,400
anafi_lar,bench_shot_period_min_cycles,9311
anafi_lar,bench_workload_window_end_ns,1.09968e+06
anafi_lar,bench_workload_window_start_ns,116835
anafi_lar,cell_area_um2,607231
anafi_lar,core_area_um2,3.55695e+06
anafi_lar,die_area_um2,7.2875e+06
anafi_lar,excepted_endpoints,8992
anafi_lar,exceptions,10
anafi_lar,hold_slack_ns,0.023428
anafi_lar,max_delays_ns,10
anafi_lar,period_ns,10
anafi_lar,power_mw,90.0298
anafi_lar,setup_slack_ns,0.923857
anafi_lar,synth_cells,25938
anafi_lar,timed_endpoints,59892
anafi_lar,wire_length_um,2.35042e+06
