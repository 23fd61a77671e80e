# one mode at one corner, run by scripts/check_clock.sh: openroad with CHECK_DB, or sta with CHECK_TOP_NETLIST,
# CHECK_PART_NETLIST, CHECK_TOP_SPEF and CHECK_PART_SPEF; CHECK_SDC, CHECK_MODE and CHECK_CORNER (SS or FF) in both

set insertion_limit_ps 600.0
set skew_limit_ps 100.0

# a built tree's leaf nets hold a few tens of clock pins, so more than 100 on one net means an unbuffered clock
set fanout_limit 100
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# corner libraries
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2{1,2}*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# one database, or both levels flat with each partition's parasitics under its instance
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  source $platform/setRC.tcl
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -placement
  }
} else {
  read_verilog $::env(CHECK_PART_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design palawan_thp
  read_spef $::env(CHECK_TOP_SPEF)
  foreach inst [get_cells -filter "ref_name == thp_partition"] {
    read_spef -path [get_full_name $inst] $::env(CHECK_PART_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so test_mode is left free in shift mode; it
# reaches the clock network only at those SE pins, where it does not change the path
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# clocks from ports; clock gates are no sinks
foreach clock [get_clocks *] {
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  set name [get_name $clock]
  set item "clock/$mode/$corner/$name"
  set sinks [lmap pin [all_registers -clock $name -clock_pins] {
    expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
  }]
  if {[llength $sinks] == 0} {
    puts "FAIL $item: no flop or SRAM clock pin"
    continue
  }

  # an unbuilt tree has no repeater, and drives its sinks from a few large nets
  set repeaters 0
  foreach cell [get_fanout -from [get_property $clock sources] -only_cells -flat] {
    incr repeaters [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]
  }
  set loads [dict create]
  foreach pin $sinks {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }
  set widest [tcl::mathfunc::max {*}[dict values $loads]]
  if {$repeaters == 0 || $widest > $fanout_limit} {
    puts "FAIL $item/tree: no clock tree, $repeaters repeaters and up to $widest clock pins on one net (at most $fanout_limit)"
    continue
  }
  puts "PASS $item/tree: $repeaters repeaters, up to $widest clock pins on one net (at most $fanout_limit)"

  # latency of the rising edge, midway between early and late
  set arrivals {}
  set unclocked {}
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
  if {[llength $unclocked]} {
    puts "FAIL $item/reached: [llength $unclocked] of [llength $sinks] clock pins get no edge, such as [lindex $unclocked 0]"
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] first_pin first
  lassign [lindex $arrivals end] last_pin last
  puts [format "%s %s/insertion: %.1f ps at %s, %d clock pins (at most %.0f)" [expr {$last <= $insertion_limit_ps ? "PASS" : "FAIL"}] \
    $item $last $last_pin [llength $arrivals] $insertion_limit_ps]
  puts [format "%s %s/skew: %.1f ps, %.1f at %s to %.1f at %s (at most %.0f)" [expr {$last - $first <= $skew_limit_ps ? "PASS" : "FAIL"}] \
    $item [expr {$last - $first}] $first $first_pin $last $last_pin $skew_limit_ps]
}
