source flow/load.tcl
source flow/clocked.tcl
read_clocked_stage 7_cts

# Over the SRAMs the pins and straps leave few horizontal tracks, and a flat 0.25 left single overflows there,
# so the upper layers, which are used far less, are derated less.
# In the partition, M2 is the pin-access layer, and at 0.25 global routing filled it to 32%: the first three
# detailed-route iterations then took 30 minutes each on end-of-line keep-outs there, so it is derated more.
set_global_routing_layer_adjustment M2 [expr {$level eq "thp_partition" ? 0.5 : 0.25}]
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$env(FLOW_TOP_LAYER) 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/8_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_clocked_sdc
set slack_report [open $build/8_groute.slack w]
report_slack routed $slack_report

# timing repair on the routed estimate
global_route -start_incremental
repair_design_all_modes
read_clocked_sdc
# On the partition, detailed routing took 15 ps of hold beyond this estimate on scan inputs, and the host read
# path, which this estimate had passed, missed setup by 65.6 ps after extraction, so both are repaired here with
# a margin.
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_hold 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_groute.incremental.rpt
estimate_parasitics -global_routing
read_clocked_sdc
report_slack repaired $slack_report
close $slack_report

# ASAP7's technology LEF has no antenna rules, so this only confirms that
repair_antennas -iterations 3
check_placement -verbose

write_stage 8_groute
