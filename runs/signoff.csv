name,figure,value
mbf_partition,bench_bist_cycles,7691
mbf_partition,bench_bist_end_ns,62504
mbf_partition,bench_bist_start_ns,640
mbf_partition,bench_cycles_per_sum,8
mbf_partition,bench_latency_cycles,21
mbf_partition,bench_workload_end_ns,31416
mbf_partition,bench_workload_start_ns,4240
mbf_partition,cell_area_um2,492307
mbf_partition,core_area_um2,1.10542e+06
mbf_partition,die_area_um2,1.12165e+06
mbf_partition,excepted_endpoints,0
mbf_partition,exceptions,1
mbf_partition,hold_slack_ns,0.053427
mbf_partition,period_ns,8
mbf_partition,power_mw,25.7385
mbf_partition,setup_slack_ns,0.116368
mbf_partition,synth_cells,19508
mbf_partition,timed_endpoints,32388
mbf_partition,wire_length_um,2.09853e+06
mbf_top,bench_bist_cycles,7691
mbf_top,bench_bist_end_ns,62504
mbf_top,bench_bist_start_ns,640
mbf_top,bench_cycles_per_sum,8
mbf_top,bench_latency_cycles,21
mbf_top,bench_workload_end_ns,31416
mbf_top,bench_workload_start_ns,4240
mbf_top,cell_area_um2,366627
mbf_top,core_area_um2,6.06797e+06
mbf_top,die_area_um2,6.10632e+06
mbf_top,excepted_endpoints,282
mbf_top,exceptions,12
mbf_top,hold_slack_ns,0.09938
mbf_top,max_delays_ns,64
mbf_top,period_ns,8
mbf_top,power_mw,115.769
mbf_top,setup_slack_ns,0.07944
mbf_top,synth_cells,9944
mbf_top,timed_endpoints,26482
mbf_top,wire_length_um,2.00698e+06
mbf_top-eco_swap_flag,bench_bist_cycles,7691
mbf_top-eco_swap_flag,bench_bist_end_ns,62504
mbf_top-eco_swap_flag,bench_bist_start_ns,640
mbf_top-eco_swap_flag,bench_cycles_per_sum,8
mbf_top-eco_swap_flag,bench_latency_cycles,21
mbf_top-eco_swap_flag,bench_workload_end_ns,31416
mbf_top-eco_swap_flag,bench_workload_start_ns,4240
mbf_top-eco_swap_flag,cell_area_um2,366627
mbf_top-eco_swap_flag,core_area_um2,6.06797e+06
mbf_top-eco_swap_flag,die_area_um2,6.10632e+06
mbf_top-eco_swap_flag,excepted_endpoints,282
mbf_top-eco_swap_flag,exceptions,12
mbf_top-eco_swap_flag,hold_slack_ns,0.09938
mbf_top-eco_swap_flag,max_delays_ns,64
mbf_top-eco_swap_flag,period_ns,8
mbf_top-eco_swap_flag,power_mw,115.78
mbf_top-eco_swap_flag,setup_slack_ns,0.063207
mbf_top-eco_swap_flag,synth_cells,9950
mbf_top-eco_swap_flag,timed_endpoints,26489
mbf_top-eco_swap_flag,wire_length_um,2.00853e+06
