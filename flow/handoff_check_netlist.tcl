# the netlist with physical-only cells and supply pins, linked against the cell abstracts
set level $env(FLOW_LEVEL)
set handoff $env(HANDOFF_DIR)
set platform $env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists env(HANDOFF_PARTITION)]} {
  read_lef $env(HANDOFF_PARTITION)/thp_partition.lef
}
suppress_message ORD 2011
read_verilog $handoff/final.physical.v
link_design $level

# as many instances as the layout places
set def [open $handoff/final.def]
while {[gets $def line] >= 0 && ![regexp {^COMPONENTS (\d+) ;} $line -> placed]} {}
close $def
set linked [llength [[ord::get_db_block] getInsts]]
if {![info exists placed] || $linked != $placed} {
  error "final.physical.v links $linked instances, final.def places [expr {[info exists placed] ? $placed : "none"}]"
}
puts "netlist: $linked instances, as final.def places"
