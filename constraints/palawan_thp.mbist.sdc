create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk}]

# memory test runs at speed with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the sequencer's select register and its spine copies stay high through the march, so the partitions take the
# broadcast operation (the flops have only QN, which is low)
set_case_analysis 0 [get_pins {u_control/u_mbist/bist_active*/QN}]
set_case_analysis 0 [get_pins {spine_bist_active*/QN}]
set_case_analysis 0 [get_pins {u_dist/g_stage*u_stage/bist_active*/QN}]

set tone_input_budget 400
set input_budget 500
set output_budget 450
set apb_budget 4000
source [file join [file dirname [info script]] palawan_thp.tcl]

# scan ports
# scan_en is held low, so no flop reads scan_in and scan_out carries no data; both are timed in shift
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
