name,figure,value
mbf_partition,bench_cycles_per_sum,8
mbf_partition,bench_latency_cycles,21
mbf_partition,bench_workload_end_ns,31416
mbf_partition,bench_workload_start_ns,4240
mbf_partition,cell_area_um2,447150
mbf_partition,core_area_um2,1.0705e+06
mbf_partition,die_area_um2,1.08646e+06
mbf_partition,excepted_endpoints,0
mbf_partition,exceptions,1
mbf_partition,hold_slack_ns,0.049927
mbf_partition,period_ns,8
mbf_partition,power_mw,30.0179
mbf_partition,setup_slack_ns,0.093936
mbf_partition,synth_cells,17881
mbf_partition,timed_endpoints,29765
mbf_partition,wire_length_um,1.69865e+06
mbf_top,bench_cycles_per_sum,8
mbf_top,bench_latency_cycles,21
mbf_top,bench_workload_end_ns,31416
mbf_top,bench_workload_start_ns,4240
mbf_top,cell_area_um2,282644
mbf_top,core_area_um2,5.54455e+06
mbf_top,die_area_um2,5.5851e+06
mbf_top,excepted_endpoints,282
mbf_top,exceptions,12
mbf_top,hold_slack_ns,0.081858
mbf_top,max_delays_ns,64
mbf_top,period_ns,8
mbf_top,power_mw,131.94
mbf_top,setup_slack_ns,0.112858
mbf_top,synth_cells,7252
mbf_top,timed_endpoints,22499
mbf_top,wire_length_um,1.6735e+06
