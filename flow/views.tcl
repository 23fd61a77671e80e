source flow/load.tcl

# write_timing_model counts an input's driving cell into every arc, so the SDC is read with that command idle
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_stage 6_repair
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
