source flow/load.tcl
# the routed stage: 9_droute, or the partition's ECO stage 9_eco (Makefile)
read_stage [expr {[info exists env(FLOW_ROUTED_STAGE)] ? $env(FLOW_ROUTED_STAGE) : "9_droute"}]
set block [ord::get_db_block]

source flow/v1_corners.tcl
if {[route_v1_corners $block $build/10_final.drc.rpt 10]} {
  check_antennas -report_file $build/10_final.antenna.rpt
}

# fill every row, each gap with its neighbours' threshold implant
set fill {}
foreach tag $vt_tags {
  lappend fill FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_stage 10_final
