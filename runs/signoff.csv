name,figure,value
thp_partition,bench_latency_cycles,37
thp_partition,cell_area_um2,7242.67
thp_partition,core_area_um2,30895.1
thp_partition,die_area_um2,31659.1
thp_partition,excepted_endpoints,0
thp_partition,exceptions,10
thp_partition,hold_slack_ns,0.003105
thp_partition,period_ns,1
thp_partition,power_mw,78.4143
thp_partition,setup_slack_ns,-0.035868
thp_partition,synth_cells,47158
thp_partition,timed_endpoints,35856
thp_partition,wire_length_um,488609
