source flow/load.tcl
read_stage 4_scan

set block [ord::get_db_block]
set density 0.60

# a first placement gives the flop positions for the chains
global_placement -density $density

# scan chains by clock domain, as scan port index lists
set chains [dict get {
  thp_partition {core_clk {0 1 2 3 4 5}}
  palawan_thp {core_clk {0 1 2} apb_clk {3}}
} $level]

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# moves an output port onto a new driver net, dropping the tie cell or stub that drove it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port connect $net
  if {$old eq "NULL"} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

set report [open $build/scan_chains.txt w]
dict for {clock ports} $chains {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }

  # stripes from west to east, each a serpentine from south to north in bands of 10 um
  set flops [lsort -integer -index 1 $flops]
  set count [llength $ports]
  set band [ord::microns_to_dbu 10.0]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $flops] / $count}]
    set last [expr {($index + 1) * [llength $flops] / $count - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]

    set port [lindex $ports $index]
    set previous [port_net scan_in\[$port\]]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port scan_out\[$port\] $previous
    puts $report "chain $port $clock [llength $ordered] [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]"
  }
}

# partitions' chains run straight to top ports in the RTL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "thp_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] && ![string match scan_out* $pin]} {
      continue
    }
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]}]
    if {[llength $ports] != 1} {
      error "[$inst getName]/$pin reaches no single top port"
    }
    puts $report "port [lindex $ports 0] [$inst getName]/$pin"
  }
}
close $report

# port buffers, then the timing-driven placement
buffer_ports
global_placement -density $density -timing_driven -routability_driven

write_stage 5_place
