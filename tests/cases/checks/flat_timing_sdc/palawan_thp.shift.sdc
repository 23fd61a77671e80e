create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# shift values of the test pins, as in the design's own shift constraints
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock core_clk 4000 [get_ports {core_rst_n scan_in}]
set_output_delay -clock core_clk 4000 [get_ports scan_out]
