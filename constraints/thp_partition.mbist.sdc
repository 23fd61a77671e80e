create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# memory test runs at speed with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the BIST select and its register stay high through the march, so every SRAM takes its inputs from the
# broadcast registers (the flop has only QN, which is low)
set_case_analysis 1 [get_ports bist_active]
set_case_analysis 0 [get_pins {bist_active_q*/QN}]

set input_budget 500
set output_budget 500
set grant_budget 750
source [file join [file dirname [info script]] thp_partition.tcl]
