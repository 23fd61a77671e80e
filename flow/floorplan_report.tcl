source flow/load.tcl
read_db $build/6_repair.odb

set block [ord::get_db_block]
set report [open $build/floorplan.txt w]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

puts $report "level $level"
puts $report "die [box [$block getDieArea]]"
puts $report "core [box [$block getCoreArea]]"
puts $report [format "utilization_pct %.1f" [utilization]]
puts $report "signal_layers M2 $env(FLOW_TOP_LAYER)"

# supply pins by layer
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts $report "supply_pin $net [lsort -unique $layers]"
}

# macros with the number of signal pins on each edge, and the gaps between neighbours
proc nearest_edge {box x y} {
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set bbox [$inst getBBox]
  set edges [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    dict incr edges [nearest_edge $bbox [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  dict set pin_edges $inst $edges
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box $bbox] pins $edges"
}

foreach inst $macros {
  set a [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
      set gap [list [$a xMax] [$b xMin] east west]
    } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
      set gap [list [$a yMax] [$b yMin] north south]
    } else {
      continue
    }
    lassign $gap low high side_a side_b

    # only the nearest neighbour on that side
    set nearest 1
    foreach third $macros {
      if {$third eq $inst || $third eq $other} {
        continue
      }
      set c [$third getBBox]
      if {$side_a eq "east"} {
        set between [expr {[$c xMin] >= $low && [$c xMax] <= $high &&
          min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])}]
      } else {
        set between [expr {[$c yMin] >= $low && [$c yMax] <= $high &&
          min([$a xMax], [$c xMax]) > max([$a xMin], [$c xMin])}]
      }
      if {$between} {
        set nearest 0
      }
    }
    if {$nearest} {
      set facing [expr {[dict get $pin_edges $inst $side_a] > 0 && [dict get $pin_edges $other $side_b] > 0}]
      puts $report "channel [$inst getName] [$other getName] [expr {$side_a eq "east" ? "x" : "y"}] [um [expr {$high - $low}]]\
        pins_facing [expr {$facing ? "yes" : "no"}]"
    }
  }
}

# free strips between the die edge and the macros
if {[llength $macros]} {
  set die [$block getDieArea]
  set boxes [lmap inst $macros {$inst getBBox}]
  puts $report "strip west [um [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] - [$die xMin]}]]"
  puts $report "strip east [um [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]}]]"
  puts $report "strip south [um [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] - [$die yMin]}]]"
  puts $report "strip north [um [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]}]]"
}

foreach blockage [$block getBlockages] {
  puts $report "placement_blockage [box [$blockage getBBox]]"
}

# ports by die edge and layer
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shape [lindex [$bpin getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set edge [nearest_edge $die $x $y]
    puts $report "pin [$bterm getName] $edge [[$shape getTechLayer] getName] [um $x] [um $y]"
  }
}

# scan chains as stitched
set chain_file [open $build/scan_chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
  puts $report $line
}
close $chain_file
close $report
