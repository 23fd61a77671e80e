create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# functional operation holds the scan enable and the clock-gate test enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the memory test is off in functional operation, so the SRAMs take their inputs from the datapath only
# (the select register has only QN, which is high)
set_case_analysis 0 [get_ports bist_active]
set_case_analysis 1 [get_pins {bist_active_q*/QN}]

set input_budget 500
set output_budget 500
set grant_budget 750
source [file join [file dirname [info script]] thp_partition.tcl]
