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

# moves an output port onto a new driver net and removes the cells that drove only the old one
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port connect $net
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

# a net without loads loses its drivers, and so on back through their inputs
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# a flop whose data comes from a port or from another clock's register may be a synchronizer's first stage
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}
proc may_synchronize {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $::domain $driver] && [dict get $::domain $driver] ne $clock} {
      return 1
    }
  }
  return 0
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

  # stripes from west to east; each chain runs north through the west half of its stripe and back south
  # through the east half, so that both ends lie near the scan ports on the south edge
  set flops [lsort -integer -index 1 $flops]
  set count [llength $ports]
  set band [ord::microns_to_dbu 10.0]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $flops] / $count}]
    set last [expr {($index + 1) * [llength $flops] / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set ordered {}
    foreach half [list [lrange $stripe 0 [expr {$middle - 1}]] [lrange $stripe $middle end]] direction {1 -1} {
      set serpentine {}
      foreach flop $half {
        lassign $flop inst x y
        set row [expr {$direction * ($y / $band)}]
        lappend serpentine [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      set serpentine [lsort -integer -index 1 $serpentine]
      lappend ordered {*}[lsort -integer -index 2 $serpentine]
    }

    # no chain ends on a possible synchronizer stage
    for {set tail [expr {[llength $ordered] - 1}]} {$tail > 0} {incr tail -1} {
      if {![may_synchronize [lindex $ordered $tail 0] $clock]} {
        break
      }
    }
    set ordered [concat [lreplace $ordered $tail $tail] [list [lindex $ordered $tail]]]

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
# The functional SDC holds the test ports by case analysis, which leaves them unbuffered, so it is lifted here.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports
global_placement -density $density -timing_driven -routability_driven

write_stage 5_place
