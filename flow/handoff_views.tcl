source flow/load.tcl
source flow/clocked.tcl
set corner [lindex $corners 0]

# write_timing_model counts an input's driving cell into every arc, so the SDC of a timing view is read with
# that command idle
if {!$env(HANDOFF_DRIVER)} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}
read_clocked_stage $env(HANDOFF_STAGE)
read_spef -corner $corner $env(HANDOFF_SPEF)
read_clocked_sdc

# the SDC as this session holds it, port delays against the layout's mean clock arrival included
if {$env(HANDOFF_SDC) ne ""} {
  write_sdc -digits 4 $env(HANDOFF_SDC)
}
if {$env(HANDOFF_LIB) ne ""} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $env(HANDOFF_LIB)
}
