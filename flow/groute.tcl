source flow/load.tcl
source flow/clocked.tcl
read_clocked_stage 7_cts

# Over the SRAMs the pins and straps leave few horizontal tracks, and a flat 0.25 left single overflows there,
# so the upper layers, which are used far less, are derated less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$env(FLOW_TOP_LAYER) 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/8_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_clocked_sdc
set slack_report [open $build/8_groute.slack w]
report_slack routed $slack_report

# timing repair on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 10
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
