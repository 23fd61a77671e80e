# core clock at 400 ps, well below what the SRAM paths need
create_clock -name core_clk -period 400 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
