# one mode at one corner, run by scripts/check_flat_timing.sh in sta, with CHECK_TOP_NETLIST, CHECK_PART_NETLIST,
# CHECK_TOP_SPEF, CHECK_PART_SPEF, CHECK_SDC, CHECK_MODE, CHECK_CORNER (SS or FF) and CHECK_OUTPUT in the environment

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# corner libraries
# The ICG cells carry their enabled-clock fall arc under the condition ENA + !ENA*SE. Once test_mode holds SE at 1
# that condition is true, and the timer then disables the unconditional arc that holds the rising edge, so no
# register behind a gate would be clocked. The condition is removed from a copy of each sequential library.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2{1,2}*] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set gates [regexp -all {cell \(ICG} $text]
  set patched [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $patched != $gates} {
    puts "FAIL flat/$mode/$corner: [file tail $lib] has $gates clock gates, $patched enabled-clock arcs changed"
    exit 1
  }
  set copy $output/[file rootname [file tail $lib]].icg.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# both levels, each partition's parasitics under its instance
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design palawan_thp
set partitions [get_cells -filter "ref_name == thp_partition"]
if {[llength $partitions] != 8} {
  puts "FAIL flat/$mode/$corner: [llength $partitions] partition instances (8)"
  exit 1
}
read_spef $::env(CHECK_TOP_SPEF)
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $::env(CHECK_PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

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
