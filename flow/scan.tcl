source flow/load.tcl
read_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH of the same drive and Vt
# SE joins scan_en now, and SI is left open until the chains are stitched after placement
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect

# every register but the SRAMs must now be a scan flop or a clock gate
set others {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  set macro [[sta::sta_to_db_inst $cell] isBlock]
  if {!$macro && ![string match SDFH* $master] && ![string match ICG* $master]} {
    lappend others "[get_full_name $cell] ($master)"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "scan flops: [llength $flops]"

write_stage 4_scan
