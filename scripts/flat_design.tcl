proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      set problem [expr {[info exists ::env($name)] ? "($::env($name)) cannot be read" : "is not set"}]
      puts "FAIL $::check_name/$::mode/$::corner: $name $problem"
      exit 1
    }
  }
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
    puts "FAIL $check_name/$mode/$corner: [file tail $lib] has $gates clock gates, $patched enabled-clock arcs changed"
    exit 1
  }
  set copy $output/[file rootname [file tail $lib]].$mode.icg.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# both levels, each partition's parasitics under its instance
require {CHECK_PART_NETLIST CHECK_TOP_NETLIST}
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design palawan_thp
set partitions [get_cells -filter "ref_name == thp_partition"]
if {[llength $partitions] != 8} {
  puts "FAIL $check_name/$mode/$corner: [llength $partitions] partition instances (8)"
  exit 1
}
require {CHECK_TOP_SPEF CHECK_PART_SPEF CHECK_SDC}
read_spef $::env(CHECK_TOP_SPEF)
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $::env(CHECK_PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
