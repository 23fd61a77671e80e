# one mode at one corner, run by scripts/check_flat_timing.sh in sta, with CHECK_TOP_NETLIST, CHECK_PART_NETLIST,
# CHECK_TOP_SPEF, CHECK_PART_SPEF, CHECK_SDC, CHECK_MODE and CHECK_CORNER (SS or FF) in the environment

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

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave the gated registers untimed
# in shift mode, so test_mode is left free there
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# worst and total negative slack; an unconstrained design reports no finite slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1.0} {
    puts "FAIL flat/$check/$mode/$corner: no constrained path"
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  puts [format "%s flat/%s/%s/%s: WNS %.1f ps, TNS %.1f ps" [expr {$worst >= 0.0 ? "PASS" : "FAIL"}] $check $mode $corner $worst $total]
}
