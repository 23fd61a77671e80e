# response hold-offs of columns 0 to 2 patched into the routed top
# The cells come from the synthesized netlist (holdoff_cells.py) under their flat names. Each column's hold-off
# goes between its partitions' coll_valid and coll_ready and the column control and conveyor, at the column
# control's reset copy, and its registers take that register's clock, reset and scan enable nets and join its
# scan chain behind it.
set block [ord::get_db_block]
set db [ord::get_db]

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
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
          set net [[$inverter findITerm A] getNet]
          puts "holdoff: slot_taken_in of [$ready getName] is [$net getName]"
          return $net
        }
      }
    }
  }
  error "no inverted input in front of $name"
}

proc driver_insts {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}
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

set cells [dict create]
set file [open $build/holdoff_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind column name master pins
  if {$kind ne "cell"} {
    error "holdoff_cells.txt: unexpected line $line"
  }
  dict lappend cells $column [list $name $master $pins]
}
close $file

set inserted [dict create]
for {set column 0} {$column < 3} {incr column} {
  set prefix "u_coll/g_column\\\[$column\\\]"
  set reference [$block findInst "$prefix.u_control/u_reset/rst_n\$_DFF_P_"]
  if {$reference eq "NULL"} {
    error "no reset copy in column $column's control"
  }
  lassign [$reference getLocation] x y
  set north $column
  set south [expr {$column + 4}]

  # ports of the hold-off
  set ports [dict create \
    clk [[$reference findITerm CLK] getNet] \
    rst_column_n [[$reference findITerm D] getNet] \
    east_credit\\\[0\\\] [partition_net [expr {$column + 1}] dist_credit] \
    east_credit\\\[1\\\] [partition_net [expr {$column + 5}] dist_credit] \
    due_out [patch_net "u_coll/lane_due\\\[$column\\\]"]]
  if {$column < 2} {
    dict set ports due_in [patch_net "u_coll/lane_due\\\[[expr {$column + 1}]\\\]"]
  }
  if {$column > 0} {
    dict set ports slot_taken_in [slot_taken_net "$prefix.u_control/g_follow.ready_q\$_SDFF_PN0_"]
  }
  foreach side {0 1} part [list $north $south] {
    set valid [partition_net $part coll_valid]
    set granted [partition_net $part coll_ready]
    dict set ports link_valid\\\[$side\\\] $valid
    dict set ports link_resp\\\[$side\\\] [partition_net $part coll_resp]
    dict set ports granted\\\[$side\\\] $granted

    # the column control and conveyor read the offered valid instead of the partition's
    set offer [patch_net "$prefix.offer_valid\\\[$side\\\]"]
    foreach iterm [$valid getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $offer
      }
    }
    dict set ports offer_valid\\\[$side\\\] $offer

    # the partition reads the hold-off's grant instead of the column control's
    set loads [lmap iterm [$granted getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [[$loads getInst] getName] ne "u_part$part"} {
      error "coll_ready of u_part$part reaches [llength $loads] pins"
    }
    set ready [patch_net "$prefix.link_ready\\\[$side\\\]"]
    $loads disconnect
    $loads connect $ready
    dict set ports link_ready\\\[$side\\\] $ready
  }

  # cells, the registers as scan flops
  set flops {}
  foreach cell [dict get $cells $column] {
    lassign $cell name master pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix.g_holdoff.u_holdoff/$name"]
    if {$inst eq "NULL"} {
      error "could not create $prefix.g_holdoff.u_holdoff/$name ($master)"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin kind net} $pins {
      if {$kind eq "port"} {
        if {![dict exists $ports $net]} {
          error "column $column: port $net of $name has no net"
        }
        set target [dict get $ports $net]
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

  # the new registers follow the reset copy in its chain
  set chain [scan_chain_of $reference]
  lassign [scan_successor $reference] kind successor
  set previous [[$reference findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # only the successor's own pin moves, since repeaters on the way to it may feed logic as well
  if {$kind eq "port"} {
    $successor connect $previous
  } else {
    $successor disconnect
    $successor connect $previous
  }
  dict incr inserted $chain [llength $flops]
  puts "holdoff: column $column, [llength [dict get $cells $column]] cells, [llength $flops] registers into scan chain $chain"
}

# every new net driven once and read
foreach net [$block getNets] {
  if {![string match u_coll/* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  if {$drivers + [llength [$net getBTerms]] == 0 && $loads > 0} {
    error "[$net getName] has [expr {$loads}] loads and no driver"
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $drivers > 0 && ![string match *due_out* [$net getName]]} {
    puts "holdoff: [$net getName] has no load"
  }
}

# chain lengths as the flow lists them, from the list that placement wrote
if {![file exists $build/scan_chains.place.txt]} {
  file copy $build/scan_chains.txt $build/scan_chains.place.txt
}
set file [open $build/scan_chains.place.txt]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $build/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> chain clock length ends] && [dict exists $inserted $chain]} {
    set line "chain $chain $clock [expr {$length + [dict get $inserted $chain]}] $ends"
  }
  puts $file $line
}
close $file
