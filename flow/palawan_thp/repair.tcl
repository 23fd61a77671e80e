# the top's repair after placement: flow/repair.tcl with the cells that repair puts over the partitions moved
# off them at the same x (flow/palawan_thp/legalize.tcl)
source flow/load.tcl
source flow/palawan_thp/legalize.tcl
read_stage 5_place

estimate_parasitics -placement
repair_design_all_modes
read_sdc $env(FLOW_SDC)
snap_off_partitions
detailed_placement

# the moves lengthen some wires, which a second pass buffers again
estimate_parasitics -placement
repair_design_all_modes
read_sdc $env(FLOW_SDC)
snap_off_partitions
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
snap_off_partitions
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 6_repair
