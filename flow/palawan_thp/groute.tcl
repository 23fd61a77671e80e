# the top's global route: flow/groute.tcl with the cells that repair puts over the partitions moved off them
source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/legalize.tcl
read_clocked_stage 7_cts

# the partition's derating: 0.25 on M2 and M3, 0.15 above
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$env(FLOW_TOP_LAYER) 0.15
# First pass: the overflow that is left after the strips' repeaters moved off the partitions does not converge
# (t-groute-6 ran 30 iterations in 55 minutes and started again), so the route stops after five iterations and
# detailed routing takes what is left.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $build/8_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_clocked_sdc
set slack_report [open $build/8_groute.slack w]
report_slack routed $slack_report

# timing repair on the routed estimate
global_route -start_incremental
repair_design_all_modes
read_clocked_sdc
# the partition's margins (flow/groute.tcl)
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_hold 20
snap_off_partitions
detailed_placement
# the incremental route after repair keeps the overflow that the first pass allows; t-groute-7 stopped on
# GRT-0232 inside repair_design, under -start_incremental, with this as well
global_route -end_incremental -allow_congestion -congestion_report_file $build/8_groute.incremental.rpt
estimate_parasitics -global_routing
read_clocked_sdc
report_slack repaired $slack_report
close $slack_report

# ASAP7's technology LEF has no antenna rules, so this only confirms that
repair_antennas -iterations 3
check_placement -verbose

write_stage 8_groute
