source flow/load.tcl
source flow/clocked.tcl

# write_timing_model counts an input's driving cell into every arc, so the SDC is read with that command idle
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set stage [expr {[info exists env(FLOW_VIEW_STAGE)] ? $env(FLOW_VIEW_STAGE) : "10_final"}]
read_clocked_stage $stage
stage_parasitics $stage
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

set views [expr {[info exists env(FLOW_VIEWS)] ? $env(FLOW_VIEWS) : $build}]
file mkdir $views
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # mean register clock arrival behind the clock pin, which the top balances its own taps to
  set file [open $views/${level}_clock.txt w]
  puts $file [format "%.1f" [mean_clock_arrival core_clk]]
  close $file
}
