name,figure,value
mbf_partition,bench_bist_cycles,7691
mbf_partition,bench_bist_end_ns,62504
mbf_partition,bench_bist_start_ns,640
mbf_partition,bench_cycles_per_sum,8
mbf_partition,bench_latency_cycles,21
mbf_partition,bench_workload_end_ns,31416
mbf_partition,bench_workload_start_ns,4240
mbf_partition,cell_area_um2,505503
mbf_partition,core_area_um2,1.10542e+06
mbf_partition,die_area_um2,1.12165e+06
mbf_partition,excepted_endpoints,0
mbf_partition,exceptions,1
mbf_partition,hold_slack_ns,0.065526
mbf_partition,period_ns,8
mbf_partition,power_mw,25.3456
mbf_partition,setup_slack_ns,0.109542
mbf_partition,synth_cells,19433
mbf_partition,timed_endpoints,32794
mbf_partition,wire_length_um,1.96716e+06
mbf_partition.grade_143,bench_bist_cycles,7691
mbf_partition.grade_143,bench_bist_end_ns,54754
mbf_partition.grade_143,bench_bist_start_ns,623
mbf_partition.grade_143,bench_cycles_per_sum,8
mbf_partition.grade_143,bench_latency_cycles,21
mbf_partition.grade_143,bench_workload_end_ns,27587
mbf_partition.grade_143,bench_workload_start_ns,3794
mbf_partition.grade_143,cell_area_um2,505503
mbf_partition.grade_143,core_area_um2,1.10542e+06
mbf_partition.grade_143,die_area_um2,1.12165e+06
mbf_partition.grade_143,excepted_endpoints,0
mbf_partition.grade_143,exceptions,1
mbf_partition.grade_143,hold_slack_ns,0.065526
mbf_partition.grade_143,period_ns,7
mbf_partition.grade_143,power_mw,29.0158
mbf_partition.grade_143,setup_slack_ns,0.109542
mbf_partition.grade_143,synth_cells,19433
mbf_partition.grade_143,timed_endpoints,32794
mbf_partition.grade_143,wire_length_um,1.96716e+06
mbf_top,bench_bist_cycles,7691
mbf_top,bench_bist_end_ns,62504
mbf_top,bench_bist_start_ns,640
mbf_top,bench_cycles_per_sum,8
mbf_top,bench_latency_cycles,21
mbf_top,bench_workload_end_ns,31416
mbf_top,bench_workload_start_ns,4240
mbf_top,cell_area_um2,378244
mbf_top,core_area_um2,6.06797e+06
mbf_top,die_area_um2,6.10632e+06
mbf_top,excepted_endpoints,329
mbf_top,exceptions,12
mbf_top,hold_slack_ns,0.1051
mbf_top,max_delays_ns,64
mbf_top,period_ns,8
mbf_top,power_mw,114.121
mbf_top,setup_slack_ns,0.584772
mbf_top,synth_cells,10068
mbf_top,timed_endpoints,26975
mbf_top,wire_length_um,1.99158e+06
mbf_top.grade_143,bench_bist_cycles,7691
mbf_top.grade_143,bench_bist_end_ns,54754
mbf_top.grade_143,bench_bist_start_ns,623
mbf_top.grade_143,bench_cycles_per_sum,8
mbf_top.grade_143,bench_latency_cycles,21
mbf_top.grade_143,bench_workload_end_ns,27587
mbf_top.grade_143,bench_workload_start_ns,3794
mbf_top.grade_143,cell_area_um2,378244
mbf_top.grade_143,core_area_um2,6.06797e+06
mbf_top.grade_143,die_area_um2,6.10632e+06
mbf_top.grade_143,excepted_endpoints,329
mbf_top.grade_143,exceptions,12
mbf_top.grade_143,hold_slack_ns,0.1051
mbf_top.grade_143,max_delays_ns,61
mbf_top.grade_143,period_ns,7
mbf_top.grade_143,power_mw,130.608
mbf_top.grade_143,setup_slack_ns,0.084772
mbf_top.grade_143,synth_cells,10068
mbf_top.grade_143,timed_endpoints,26975
mbf_top.grade_143,wire_length_um,1.99158e+06
