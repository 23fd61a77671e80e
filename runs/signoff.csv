name,figure,value
palawan_thp,bench_command_cycles,145
palawan_thp,bench_command_cycles_max,145
palawan_thp,bench_command_cycles_rated,145
palawan_thp,bench_latency_column0_cycles,44
palawan_thp,bench_latency_column1_cycles,43
palawan_thp,bench_latency_column2_cycles,43
palawan_thp,bench_latency_column3_cycles,43
palawan_thp,bench_latency_cycles,44
palawan_thp,bench_mbist_cycles,5330
palawan_thp,bench_mtones_per_s,221.6
palawan_thp,cell_area_um2,7861.17
palawan_thp,core_area_um2,331030
palawan_thp,die_area_um2,333673
palawan_thp,excepted_endpoints,5905
palawan_thp,exceptions,21
palawan_thp,hold_slack_ns,0.003101
palawan_thp,max_delays_ns,9
palawan_thp,period_ns,1
palawan_thp,power_mw,619.824
palawan_thp,setup_slack_ns,0.002503
palawan_thp,synth_cells,32848
palawan_thp,timed_endpoints,33748
palawan_thp,wire_length_um,1.3024e+06
thp_partition,bench_latency_cycles,37
thp_partition,cell_area_um2,7131.57
thp_partition,core_area_um2,30895.1
thp_partition,die_area_um2,31659.1
thp_partition,excepted_endpoints,0
thp_partition,exceptions,10
thp_partition,hold_slack_ns,0.013018
thp_partition,period_ns,1
thp_partition,power_mw,76.3101
thp_partition,setup_slack_ns,0.021645
thp_partition,synth_cells,47244
thp_partition,timed_endpoints,36654
thp_partition,wire_length_um,416751
