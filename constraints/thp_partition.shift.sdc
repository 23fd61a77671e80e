create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan shift holds the scan enable high and opens every clock gate through its test enable
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set input_budget 4000
set output_budget 4000
set grant_budget 4000
source [file join [file dirname [info script]] thp_partition.tcl]
