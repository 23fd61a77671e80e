# response hold-offs of columns 0 to 2 replaced in the routed top
# The cells that the third round patched in (holdoff_cells.txt) go, with any repeater left without a load, and
# the hold-offs of the current netlist (holdoff4_cells.txt) take their place, the registers at each column
# control's reset copy and the gates beside the cells that read the offered valids.
# The new cells drive the nets that the old ones drove, and their registers take the old ones' place in the scan
# chain. The wait bound's clear comes from the column control's notice register, read after the inverter on
# its output.
set block [ord::get_db_block]
set db [ord::get_db]

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc partition_net {part pin} {
  set net [[[[ord::get_db_block] findInst u_part$part] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "u_part$part/$pin is not connected"
  }
  return $net
}

proc driver_insts {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}
}

proc load_iterms {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# the column control's copy of slot_taken_in, which its free-slot register takes inverted
proc slot_taken_net {name} {
  set ready [[ord::get_db_block] findInst $name]
  if {$ready eq "NULL"} {
    error "no register $name"
  }
  foreach gate [driver_insts [[$ready findITerm D] getNet]] {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach inverter [driver_insts [$iterm getNet]] {
        if {[string match INV* [[$inverter getMaster] getName]]} {
          return [[$inverter findITerm A] getNet]
        }
      }
    }
  }
  error "no inverted input in front of $name"
}

# the true sense of a register whose output QN feeds an inverter
proc register_true_net {name} {
  set register [[ord::get_db_block] findInst $name]
  if {$register eq "NULL"} {
    error "no register $name"
  }
  foreach iterm [load_iterms [[$register findITerm QN] getNet]] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  error "no inverter after $name"
}

# the next element of a scan chain after a flop, an SI pin or a scan_out port, through repeaters
proc scan_successor {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list pin $iterm]
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no scan successor after [$inst getName]"
}

proc scan_chain_of {inst} {
  for {set steps 0} {$steps < 5000} {incr steps} {
    lassign [scan_successor $inst] kind next
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} [$next getName] -> chain
      return $chain
    }
    set inst [$next getInst]
  }
  error "the scan chain after [$inst getName] does not end"
}

proc read_cells {path} {
  set cells [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line kind column name master pins
    if {$kind ne "cell"} {
      error "$path: unexpected line $line"
    }
    dict lappend cells $column [list $name $master $pins]
  }
  close $file
  return $cells
}

set old_cells [read_cells $build/holdoff_cells.txt]
set new_cells [read_cells $build/holdoff4_cells.txt]

# ports and scan successors of the old hold-offs, read before anything is taken out
set ports [dict create]
set gate_places [dict create]
set chains [dict create]
set tails [dict create]
set references [dict create]
for {set column 0} {$column < 3} {incr column} {
  set prefix "u_coll/g_column\\\[$column\\\]"
  set reference [$block findInst "$prefix.u_control/u_reset/rst_n\$_DFF_P_"]
  if {$reference eq "NULL"} {
    error "no reset copy in column $column's control"
  }
  dict set references $column $reference
  set north $column
  set south [expr {$column + 4}]

  set column_ports [dict create \
    clk [[$reference findITerm CLK] getNet] \
    rst_column_n [[$reference findITerm D] getNet] \
    east_credit\\\[0\\\] [partition_net [expr {$column + 1}] dist_credit] \
    east_credit\\\[1\\\] [partition_net [expr {$column + 5}] dist_credit] \
    due_out [existing_net "u_coll/lane_due\\\[$column\\\]"] \
    notice_valid [register_true_net "$prefix.u_control/notice_valid\$_SDFF_PN0_"]]
  if {$column < 2} {
    dict set column_ports due_in [existing_net "u_coll/lane_due\\\[[expr {$column + 1}]\\\]"]
  }
  if {$column > 0} {
    dict set column_ports slot_taken_in [slot_taken_net "$prefix.u_control/g_follow.ready_q\$_SDFF_PN0_"]
  }
  foreach side {0 1} part [list $north $south] {
    dict set column_ports link_valid\\\[$side\\\] [partition_net $part coll_valid]
    dict set column_ports link_resp\\\[$side\\\] [partition_net $part coll_resp]
    dict set column_ports granted\\\[$side\\\] [existing_net "coll_ready\\\[$part\\\]"]
  }

  # outputs: the nets that the old cells drive
  foreach cell [dict get $old_cells $column] {
    lassign $cell name master pins
    set inst [$block findInst "$prefix.g_holdoff.u_holdoff/$name"]
    if {$inst eq "NULL"} {
      error "no old hold-off cell $prefix.g_holdoff.u_holdoff/$name"
    }
    foreach {pin kind net} $pins {
      if {$kind eq "port" && [[$inst findITerm $pin] isOutputSignal]} {
        dict set column_ports $net [[$inst findITerm $pin] getNet]
      }
    }
  }
  foreach port [list due_out offer_valid\\\[0\\\] offer_valid\\\[1\\\] link_ready\\\[0\\\] link_ready\\\[1\\\]] {
    if {![dict exists $column_ports $port]} {
      error "column $column: no old driver of $port"
    }
  }
  dict set ports $column $column_ports

  # the gates go beside the column control's grant gates and the conveyor's repeaters, which read the offered
  # valids, and the registers stay at the reset copy
  set x 0
  set y 0
  set count 0
  foreach side {0 1} {
    foreach iterm [load_iterms [dict get $column_ports offer_valid\\\[$side\\\]]] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  dict set gate_places $column [list [expr {$x / $count}] [expr {$y / $count}]]

  # the scan chain runs from the reset copy through the old registers to the successor
  set inst $reference
  while 1 {
    lassign [scan_successor $inst] kind next
    if {$kind eq "pin" && [string first "$prefix.g_holdoff.u_holdoff/" [[$next getInst] getName]] == 0} {
      set inst [$next getInst]
    } else {
      break
    }
  }
  dict set tails $column [[[$inst findITerm QN] getNet] getName]
  dict set chains $column [scan_chain_of $reference]
  puts "holdoff: column $column, old chain ends at [$inst getName]"
}

# the old cells, and then the repeaters and nets that only they used
set port_nets [dict create]
dict for {column column_ports} $ports {
  foreach net [dict values $column_ports] {
    dict set port_nets [$net getName] 1
  }
}
set touched {}
set removed 0
for {set column 0} {$column < 3} {incr column} {
  set prefix "u_coll/g_column\\\[$column\\\]"
  foreach inst [$block getInsts] {
    if {[string first "$prefix.g_holdoff.u_holdoff/" [$inst getName]] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    dict unset routed [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
set repeaters 0
set nets 0
set pending [lsort -unique $touched]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [load_iterms $net]]
    set drivers [driver_insts $net]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]] && [string first "u_coll/" [$driver getName]] != 0} {
          lappend next [[[$driver findITerm A] getNet] getName]
          dict unset routed [$driver getName]
          odb::dbInst_destroy $driver
          incr repeaters
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![dict exists $port_nets $name]} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  set pending [lsort -unique $next]
}
puts "holdoff: $removed old cells, $repeaters repeaters and $nets nets taken out"

# The old chain's last net keeps its loads beyond the hold-off (the successor, or a hold buffer in front of it),
# and it is renamed, since the new netlist may use its name. No other old net may be left.
for {set column 0} {$column < 3} {incr column} {
  set prefix "u_coll/g_column\\\[$column\\\]"
  set tail [existing_net [dict get $tails $column]]
  $tail rename "$prefix.g_holdoff.scan_tail"
  dict set tails $column $tail
}
foreach net [$block getNets] {
  if {[string match "u_coll/g_column*.g_holdoff.u_holdoff/*" [$net getName]]} {
    error "old hold-off net [$net getName] is still connected"
  }
}

# the new cells, the registers as scan flops
set inserted [dict create]
for {set column 0} {$column < 3} {incr column} {
  set prefix "u_coll/g_column\\\[$column\\\]"
  set reference [dict get $references $column]
  set column_ports [dict get $ports $column]
  lassign [$reference getLocation] x y
  set flops {}
  foreach cell [dict get $new_cells $column] {
    lassign $cell name master pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix.g_holdoff.u_holdoff/$name"]
    if {$inst eq "NULL"} {
      error "could not create $prefix.g_holdoff.u_holdoff/$name ($master)"
    }
    dict unset routed [$inst getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      $inst setLocation $x $y
    } else {
      $inst setLocation {*}[dict get $gate_places $column]
    }
    $inst setPlacementStatus PLACED
    foreach {pin kind net} $pins {
      if {$kind eq "port"} {
        if {![dict exists $column_ports $net]} {
          error "column $column: port $net of $name has no net"
        }
        set target [dict get $column_ports $net]
      } else {
        set target [patch_net "$prefix.g_holdoff.u_holdoff/$net"]
      }
      [$inst findITerm $pin] connect $target
    }
    if {[string match SDFH* $master]} {
      [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
      lappend flops $inst
    }
  }

  # the new registers follow the reset copy in its chain, and the last one drives the old chain's last net's loads
  set previous [[$reference findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [dict get $tails $column]
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$tail getBTerms] {
    $bterm connect $previous
  }
  odb::dbNet_destroy $tail
  dict set inserted $column [llength $flops]
  puts "holdoff: column $column, [llength [dict get $new_cells $column]] cells, [llength $flops] registers into scan chain [dict get $chains $column], gates at [lmap value [dict get $gate_places $column] {expr {$value / 1000.0}}]"
}

# every hold-off net driven once and read
foreach net [$block getNets] {
  if {![string match u_coll/* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set drivers [llength [driver_insts $net]]
  set loads [llength [load_iterms $net]]
  if {$drivers + [llength [$net getBTerms]] == 0 && $loads > 0} {
    error "[$net getName] has $loads loads and no driver"
  }
  if {$drivers > 1} {
    error "[$net getName] has $drivers drivers"
  }
}

# chain lengths as the flow lists them, from the list that placement wrote
set growth [dict create]
dict for {column chain} $chains {
  dict incr growth $chain [dict get $inserted $column]
}
set file [open $build/scan_chains.place.txt]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $build/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> chain clock length ends] && [dict exists $growth $chain]} {
    set line "chain $chain $clock [expr {$length + [dict get $growth $chain]}] $ends"
  }
  puts $file $line
}
close $file
