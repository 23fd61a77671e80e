source flow/load.tcl
read_stage 5_place

estimate_parasitics -placement
repair_design_all_modes
read_sdc $env(FLOW_SDC)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 6_repair
