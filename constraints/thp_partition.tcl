# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAMs have a typical view only, so their delays take twice the derate
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# no input changes before a top register's clock-to-output at the fast corner (20.5 ps at least)
set input_hold 20
set output_hold 0

# distributor link
set link_in [get_ports {dist_valid dist_kind dist_slot dist_parity dist_data}]
set credits [get_ports {dist_credit dist_host_credit}]
set_input_delay {*}$outside -max $input_budget $link_in
set_input_delay {*}$outside -min $input_hold $link_in
set_output_delay {*}$outside -max $output_budget $credits
set_output_delay {*}$outside -min $output_hold $credits

# collector link
# coll_valid and coll_resp also steer the column control's grant to the other partition's coll_ready in the same
# cycle, so they leave the partition early and leave the top the rest of that input's budget
set link_out [get_ports {coll_parity coll_data}]
set link_grant [get_ports {coll_valid coll_resp}]
set_output_delay {*}$outside -max $output_budget $link_out
set_output_delay {*}$outside -min $output_hold $link_out
set_output_delay {*}$outside -max $grant_budget $link_grant
set_output_delay {*}$outside -min $output_hold $link_grant
set link_control [get_ports {coll_ready coll_ack coll_nack}]
set_input_delay {*}$outside -max $input_budget $link_control
set_input_delay {*}$outside -min $input_hold $link_control

# bist broadcast
set bist [get_ports {bist_active bist_op bist_addr bist_background bist_invert}]
set_input_delay {*}$outside -max $input_budget $bist
set_input_delay {*}$outside -min $input_hold $bist

# reset pipeline and placement index
set control [get_ports {core_rst_n part_index}]
set_input_delay {*}$outside -max $input_budget $control
set_input_delay {*}$outside -min $input_hold $control

# scan and test
set test_in [get_ports {test_mode scan_en scan_in}]
set_input_delay {*}$outside -max $input_budget $test_in
set_input_delay {*}$outside -min $input_hold $test_in
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]
set_output_delay {*}$outside -min $output_hold [get_ports scan_out]
