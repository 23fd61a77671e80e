source flow/load.tcl
set name $env(FLOW_STAGE)
if {[regexp {^(\d+)_} $name -> number] && $number >= 7} {
  source flow/clocked.tcl
  read_clocked_stage $name
  stage_parasitics $name
} else {
  read_stage $name
  estimate_parasitics -placement
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

# each path is read before the next search, which frees it
set summary [open $build/$name.summary w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {[info exists ::clock_tree_built]} {
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      puts $summary [format "%s_%s_wns_ps %.1f" $corner $check [sta::worst_slack -scene $corner -$side]]
      puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [sta::total_negative_slack -scene $corner -$side]]
    }
  }
}
set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
puts $summary [format "reg_to_reg_slack_ps %.1f" [get_property $path slack]]
if {[llength $srams]} {
  set path [lindex [find_timing_paths -path_delay max -to $sram_inputs] 0]
  puts $summary [format "sram_in_slack_ps %.1f" [get_property $path slack]]
  set path [lindex [find_timing_paths -path_delay max -from $srams] 0]
  puts $summary [format "sram_out_slack_ps %.1f" [get_property $path slack]]
}

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary "cells $cells"
puts $summary [format "utilization_pct %.1f" [utilization]]
dict for {vt count} $counts {
  puts $summary [format "cells_${vt}vt %d %.1f%%" $count [expr {100.0 * $count / $cells}]]
}
close $summary

set file $build/$name.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
if {[llength $srams]} {
  report_checks -scenes slow -path_delay max -to $sram_inputs -group_path_count 5 -digits 1 >> $file
  report_checks -scenes slow -path_delay max -from $srams -group_path_count 5 -digits 1 >> $file
}
puts "$name: [exec cat $build/$name.summary]"
