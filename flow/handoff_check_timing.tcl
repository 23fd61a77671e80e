# the final netlist with its SPEF and one mode's SDC, at the slow corner
set level $env(FLOW_LEVEL)
set handoff $env(HANDOFF_DIR)
set mode $env(HANDOFF_MODE)
set platform $env(PLATFORM_DIR)

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists env(HANDOFF_PARTITION)]} {
  read_liberty $env(HANDOFF_PARTITION)/thp_partition_slow.lib
}
read_verilog $handoff/final.v
link_design $level

# every instance must have a library cell
set missing 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq ""} {
    incr missing
  }
}
if {$missing} {
  error "$missing cells have no library cell"
}

# every driver of a net with loads has parasitics; the clock tree's dummy loads, unused port bits and nets
# without loads have none
proc drives_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL"} {
    return 0
  }
  if {$net eq ""} {
    return 1
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

read_spef $handoff/final.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set listed 0
set unannotated {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found} $line]} {
    set listed [regexp {unannotated drivers} $line]
  } elseif {$listed && $name ne "" && [drives_loads $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers have no parasitics: [lrange $unannotated 0 9]"
}
read_sdc $handoff/$level.$mode.sdc
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "check $level $mode: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
