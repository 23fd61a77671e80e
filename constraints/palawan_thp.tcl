# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' views carry no transition limit on their pins, so the cells' 320 ps is set for every pin. Without
# it the broadcast along the spine reaches the far partitions unbuffered, with 4.4 ns edges.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAMs inside the partitions have a typical view only, so their delays take twice the derate
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# reference of both levels
# The core_clk budgets count from the mean clock arrival at the registers of both levels. Where the partitions are
# timing views, the mean counts the top's registers only, which the clock stage balances to the partitions'
# registers within level_margin either way. Each core_clk budget is then tightened by that margin on both sides.
# The flat analysis sees every register and takes the budgets as they stand.
set partition_views [get_lib_cells -quiet */thp_partition]
set level_margin [expr {[llength $partition_views] ? 25 : 0}]
set tone_input_max [expr {$tone_input_budget + $level_margin}]
set input_max [expr {$input_budget + $level_margin}]
set output_max [expr {$output_budget + $level_margin}]
set core_min [expr {-$level_margin}]

# tone input, west edge
set tone_in [get_ports {tone_in_valid tone_in_data}]
set_input_delay {*}$core -max $tone_input_max $tone_in
set_input_delay {*}$core -min $core_min $tone_in
set_output_delay {*}$core -max $output_max [get_ports tone_in_ready]
set_output_delay {*}$core -min $core_min [get_ports tone_in_ready]

# tone output, east edge
set tone_out [get_ports {tone_out_valid tone_out_data tone_out_parity}]
set_output_delay {*}$core -max $output_max $tone_out
set_output_delay {*}$core -min $core_min $tone_out
set_input_delay {*}$core -max $input_max [get_ports tone_out_ready]
set_input_delay {*}$core -min $core_min [get_ports tone_out_ready]

# peak reports, east edge
set peak_in [get_ports {peak_valid peak_data}]
set_input_delay {*}$core -max $input_max $peak_in
set_input_delay {*}$core -min $core_min $peak_in
set_output_delay {*}$core -max $output_max [get_ports peak_ready]
set_output_delay {*}$core -min $core_min [get_ports peak_ready]

# apb, south edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan and test, south edge
# chain 3 holds the APB flops and shifts on apb_clk, every other chain on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set test_in [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core -max $input_max $test_in
set_input_delay {*}$core -min $core_min $test_in
set_output_delay {*}$core -max $output_max [get_ports $core_scan_out]
set_output_delay {*}$core -min $core_min [get_ports $core_scan_out]
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[3]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[3]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[3]}]

# reset pins
# core_rst_n and apb_rst_n are asynchronous and reach only the first flop of their synchronizers, so they take a
# bound of 1 ns instead of a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]

# clock domain crossings
# apb_clk and core_clk meet only at three-flop synchronizers and at command, response and table data that is
# held while a synchronized request or acknowledge travels. The synchronizers' first flops are bounded to 1 ns,
# the held data below, and no crossing has a hold check.
set core_synchronizers [get_cells {u_control/u_enable_sync/chain* u_control/u_cmd_core/u_request_sync/chain*}]
set apb_synchronizers [get_cells {u_control/u_apb_regs/u_ack_sync/chain* u_control/u_apb_regs/u_enabled_sync/chain*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# reserved-tone table
# The table is written only while CTRL.ENABLE and ENABLED are both 0. The core reads it only with the enable out
# of its three-flop synchronizer, which is at least three core cycles after the enable flop changes, and that
# change comes at least one APB transfer after the last table write. The table data is therefore bounded to
# three core cycles.
set table_flops [get_cells {u_control/u_apb_regs/u_table/g_entry*.valid_q* u_control/u_apb_regs/u_table/g_entry*.tone_q*}]
set_max_delay 3000 -ignore_clock_latency -from $table_flops -to [get_clocks core_clk]

# held answers and command payload across the die
# The command payload reaches spine stage 0 at column 0 and the memory command's answer leaves the host response
# register in the east strip, each several hops from the APB register file. The payload is written at the CMD
# write and read by the command bridge and the distributor only after the request has passed its three-flop
# synchronizer, at least three core cycles later. An answer is written at least five core cycles (the notice
# lane) before the command bridge raises the acknowledge, which the APB half sees through three apb_clk flops,
# at least 20 ns, before it copies the answer. The payload is therefore bounded to three core cycles and the
# answers to 5 ns.
set payload_flops [get_cells {u_control/u_apb_regs/command_op* u_control/u_apb_regs/command_part*
  u_control/u_apb_regs/command_macro* u_control/u_apb_regs/command_addr* u_control/u_apb_regs/command_wdata*}]
set_max_delay 3000 -ignore_clock_latency -from $payload_flops -to [get_clocks core_clk]
set answer_flops [get_cells {u_coll/u_east/response_data* u_control/u_mbist/result* u_control/u_cmd_core/response_*}]
set_max_delay 5000 -ignore_clock_latency -from $answer_flops -to [get_clocks apb_clk]

# partitions before the top's clock tree
# A partition's timing view counts its own tree into every arc, and the top's tree brings the partitions' clock
# pins that much ahead of the top's flops. Until the tree is built, the pins take that lead as an ideal latency:
# the mean register arrival behind the pin at SS that the partition's slow view session measures.
if {![info exists ::clock_tree_built] && [llength $partition_views]} {
  set lead_file thp_partition_clock.txt
  foreach folder [list [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}] build/flow/thp_partition] {
    if {$folder ne "" && [file readable $folder/thp_partition_clock.txt]} {
      set lead_file $folder/thp_partition_clock.txt
      break
    }
  }
  set file [open $lead_file]
  set partition_lead [string trim [read $file]]
  close $file
  set_clock_latency [expr {-$partition_lead}] [get_pins u_part*/core_clk]
}
