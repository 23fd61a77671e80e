# the top's global route: flow/groute.tcl with the cells that repair puts over the partitions moved off them
source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/legalize.tcl
read_clocked_stage 7_cts

# The clock's trunks, the nets between its buffers, go on M6 and M7, whose resistance is about 60% of M5's. The
# router keeps the clock layers for those nets only, and leaf nets take the signal layers to their registers.
set_routing_layers -signal M2-$env(FLOW_TOP_LAYER) -clock M6-$env(FLOW_TOP_LAYER)

# the partition's derating: 0.25 on M2 and M3, 0.15 above
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$env(FLOW_TOP_LAYER) 0.15

close_channels

# First pass: with the peak engine in the north strip the overflow did not converge (t-groute-6 ran 30
# iterations in 55 minutes and started again). With the engine in the west strip (t-place-5), 5 iterations left
# 684 gcell edges and 20 left 341 in 6 minutes, 312 of them on one repeated net that crosses u_part4 between a
# repeater in the west strip and one in the channel. The route stops after 20 iterations, and detailed routing
# takes what is left.
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/8_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_clocked_sdc
set slack_report [open $build/8_groute.slack w]
report_slack routed $slack_report

# timing repair on the routed estimate
# Repair runs on placement parasitics, as after the tree, and the repaired placement is routed again in full.
# Under -start_incremental the router reroutes each changed net with its congestion iterations: t-groute-7
# stopped there on GRT-0232, and with -allow_congestion (t-groute-8) repair_design passed but setup repair made
# no step in 25 minutes.
# Slew and capacitance are repaired with a margin of 20%: t-place-18's global route read 301 pins over their limit
# where its placement estimate read 21, up to 28% over, and t-route-6's routed top read 1,318. With the margin the
# same global route read 20 (repair_design on t-place-18's 8_groute, 2,366 new cells).
estimate_parasitics -placement
set selects [mode_selects]
if {[llength $selects]} {
  unset_case_analysis $selects
}
repair_design -slew_margin 20 -cap_margin 20
read_clocked_sdc
# the partition's margins (flow/groute.tcl)
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_hold 20
snap_off_partitions
detailed_placement
close_channels
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/8_groute.congestion.rpt
estimate_parasitics -global_routing
read_clocked_sdc
report_slack repaired $slack_report
close $slack_report

# ASAP7's technology LEF has no antenna rules, so this only confirms that
repair_antennas -iterations 3
check_placement -verbose

write_stage 8_groute
