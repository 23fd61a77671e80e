# one mode at one corner, run by scripts/check_flat_timing.sh in sta, with CHECK_TOP_NETLIST, CHECK_PART_NETLIST,
# CHECK_TOP_SPEF, CHECK_PART_SPEF, CHECK_SDC, CHECK_MODE, CHECK_CORNER (SS or FF) and CHECK_OUTPUT in the environment

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set check_name flat
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

source [file join [file dirname [info script]] flat_design.tcl]

# worst and total negative slack; an unconstrained design reports no finite slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1.0} {
    puts "FAIL flat/$check/$mode/$corner: no constrained path"
    continue
  }
  set path {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
      set path $end
    }
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  puts [format "%s flat/%s/%s/%s: WNS %.1f ps, TNS %.1f ps, %s to %s" [expr {$worst >= 0.0 ? "PASS" : "FAIL"}] \
    $check $mode $corner $worst $total $from $to]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $output/$mode.$corner.$check.rpt
}

# open clock gates in shift
# Every gate must pass the rising edge while test_mode is held, or its registers drop out of the check unseen.
if {$mode eq "shift"} {
  set closed {}
  foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set vertex [lindex [[get_pins [get_full_name $gate]/GCLK] vertices] 0]
    set paths [$vertex path_iterator rise max]
    if {![$paths has_next]} {
      lappend closed [get_full_name $gate]
    }
    $paths finish
  }
  set count [llength [get_cells -hierarchical * -filter "ref_name =~ ICG*"]]
  if {$count == 0 || [llength $closed] > 0} {
    puts "FAIL flat/gates/$mode/$corner: [llength $closed] of $count clock gates pass no rising edge ([lrange $closed 0 4])"
  } else {
    puts "PASS flat/gates/$mode/$corner: $count clock gates pass the rising edge"
  }
}
