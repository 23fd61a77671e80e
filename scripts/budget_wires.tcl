# run by openroad with CHECK_TOP_DB (a routed top database) and CHECK_OUTPUT

set output $::env(CHECK_OUTPUT)
if {![info exists ::env(CHECK_TOP_DB)] || ![file readable $::env(CHECK_TOP_DB)]} {
  puts "FAIL budget/wires: CHECK_TOP_DB cannot be read"
  exit 1
}
read_db $::env(CHECK_TOP_DB)
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thp_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 8} {
  puts "FAIL budget/wires: [llength $partitions] partition instances (8)"
  exit 1
}

# the same groups as scripts/check_budgets.tcl, by the prefix of their port names
set groups {
  dist {dist_valid dist_kind dist_slot dist_parity dist_data} {dist_credit dist_host_credit}
  coll {coll_ready coll_ack coll_nack} {coll_valid coll_resp coll_parity coll_data}
  bist {bist_active bist_op bist_addr bist_background bist_invert} {}
  reset {core_rst_n part_index} {}
  scan {scan_in scan_en test_mode} {scan_out}
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# Walk from a partition pin through the top's cells to the registers, ports and tie cells at the other end,
# backward for an input and forward for an output. Each end is kept with the Manhattan length of the walk from
# pin to pin and the repeaters passed.
proc walk {iterm direction length repeaters ends_name visited_name} {
  upvar $ends_name ends $visited_name visited
  set net [$iterm getNet]
  if {$net eq "NULL" || [info exists visited([$net getName])]} {
    return
  }
  set visited([$net getName]) 1
  set here [centre $iterm]

  set next {}
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if {($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT")} {
      dict set ends [$bterm getName] [list [expr {$length + [distance $here [port_centre $bterm]]}] $repeaters \
        [port_centre $bterm]]
    }
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![is_signal $other]} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] getName] eq "thp_partition"} {
      continue
    }
    if {$direction eq "in" && ![$other isOutputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$other isInputSignal]} {
      continue
    }
    lappend next $other
  }

  foreach other $next {
    set inst [$other getInst]
    set cell [[$inst getMaster] getName]
    set reach [expr {$length + [distance $here [centre $other]]}]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $cell]} {
      set key [$inst getName]
      if {![dict exists $ends $key] || [lindex [dict get $ends $key] 0] < $reach} {
        dict set ends $key [list $reach $repeaters [centre $other]]
      }
      continue
    }
    set count [expr {$repeaters + [regexp {^(BUF|HB|INV|CKINV)} $cell]}]
    foreach pin [$inst getITerms] {
      if {![is_signal $pin]} {
        continue
      }
      if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
        walk $pin $direction [expr {$reach + [distance [centre $other] [centre $pin]]}] $count ends visited
      }
    }
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "budget/wires: die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach inst $partitions {
  set box [$inst getBBox]
  puts [format "budget/wires: %s %s at (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# farthest end of each port of each placement, and of each group
set table [open $output/wires.tsv w]
puts $table [join {group direction port placement pins end length_um repeaters straight_um} \t]
foreach {group inputs outputs} $groups {
  foreach direction {in out} ports [list $inputs $outputs] {
    set farthest {}
    foreach port $ports {
      foreach inst $partitions {
        set ends [dict create]
        set count 0
        foreach iterm [$inst getITerms] {
          if {[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] ne $port} {
            continue
          }
          incr count
          array unset visited
          set pin_ends [dict create]
          walk $iterm $direction 0 0 pin_ends visited
          dict for {end figures} $pin_ends {
            if {![dict exists $ends $end] || [lindex [dict get $ends $end] 0] < [lindex $figures 0]} {
              dict set ends $end [concat $figures [list [centre $iterm]]]
            }
          }
        }
        if {![dict size $ends]} {
          puts "FAIL budget/wires/$group/$direction: no end found from [$inst getName]/$port"
          continue
        }
        set name ""
        dict for {end figures} $ends {
          if {$name eq "" || [lindex $figures 0] > $length} {
            set name $end
            lassign $figures length repeaters place pin
          }
        }
        set straight [distance $place $pin]
        puts $table [join [list $group $direction $port [$inst getName] $count $name [format %.1f $length] $repeaters \
          [format %.1f $straight]] \t]
        if {$farthest eq "" || $length > [lindex $farthest 2]} {
          set farthest [list [$inst getName]/$port $name $length $repeaters $straight]
        }
      }
    }
    if {$farthest ne ""} {
      lassign $farthest pin name length repeaters straight
      puts [format "budget/wires/%s/%s: farthest %s, %.1f um through %d repeaters from %s (%.1f um straight)" \
        $group $direction $pin $length $repeaters $name $straight]
    }
  }
}
close $table
