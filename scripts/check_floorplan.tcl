# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL (thp_partition or palawan_thp),
# CHECK_DB (the placed database) and the flow's own FLOW_TOP_LAYER in the environment

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# die edge that a pin lies on
proc side_of {bterm} {
  lassign [box_of $bterm] x0 y0 x1 y1
  set die [$::block getDieArea]
  set distances [list \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

proc routing_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# where the clock pin of an instance comes from, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1} {
        return "[$inst getName] ([[$inst getMaster] getName])"
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return "too deep"
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# the next stop after a net on a chain: a scan flop's SI, a block's scan input or a scan output port
proc next_stop {net} {
  set stops {}
  set waiting [list $net 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net depth]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list block $iterm]
      } elseif {[is_repeater $inst] && $depth < 16} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $stops
}

proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# {flops end error} of the chain that starts at a net
proc trace_chain {net} {
  set flops {}
  set seen [dict create]
  while {1} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      return [list $flops "" "[llength $stops] next stops after [llength $flops] flops"]
    }
    lassign [lindex $stops 0] kind what
    switch $kind {
      port {
        return [list $flops $what ""]
      }
      block {
        return [list $flops "[[$what getInst] getName]/[[$what getMTerm] getName]" ""]
      }
      flop {
        if {[dict exists $seen [$what getName]]} {
          return [list $flops "" "loops at [$what getName]"]
        }
        dict set seen [$what getName] 1
        lappend flops $what
        set net [flop_output $what]
        if {$net eq "NULL"} {
          return [list $flops "" "[$what getName] has no output net"]
        }
      }
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  set database $::env(CHECK_DB)
  if {$level ni {thp_partition palawan_thp}} {
    error "CHECK_LEVEL is $level"
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
} message]} {
  result setup 0 "cannot read the design: $message"
  finish
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

set unplaced [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# outline
if {$level eq "thp_partition"} {
  set ratio [expr {$die_width / $die_height}]
  result outline [expr {abs($ratio - 1.0) <= 0.002}] [format "die %.2f x %.2f um, width / height %.4f (square)" $die_width $die_height $ratio]
} else {
  set ratio [expr {$die_width / $die_height}]
  result outline [expr {abs($ratio - 2.0) <= 0.004}] [format "die %.2f x %.2f um, width / height %.4f (2)" $die_width $die_height $ratio]
}

# utilization
# The core is sized for 53% from the synthesized netlist. Taps, ties and placement buffers may move it by two
# points, and a larger change means that the floorplan no longer fits the netlist that it places.
if {$level eq "thp_partition"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "(cells %.0f + macros %.0f) / core %.0f um2 = %.2f%% (53 +- 2)" $cell_area $macro_area $core_area $utilization]
}

# pin sides
if {$level eq "thp_partition"} {
  set sides {* south}
} else {
  set sides {tone_in_* west tone_out_* east peak_* east apb_* south core_clk south core_rst_n south \
    test_mode south scan_* south * none}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr counted
  if {[llength [$bterm getBPins]] == 0 || [side_of $bterm] ne $wanted} {
    lappend misplaced "$name ([expr {[llength [$bterm getBPins]] ? [side_of $bterm] : {no pin}}], wanted $wanted)"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $counted signal pins on the wrong edge[expr {[llength $misplaced] ? {: } : {}}][join [lrange $misplaced 0 4] {, }]"

# routing layers
set wanted_layer [expr {$level eq "thp_partition" ? "M6" : "M7"}]
set flow_layer [expr {[info exists ::env(FLOW_TOP_LAYER)] ? $::env(FLOW_TOP_LAYER) : "unset"}]
result flow_layer [expr {$flow_layer eq $wanted_layer}] "the flow routes signals up to $flow_layer ($wanted_layer)"
set top_level [routing_level $wanted_layer]
set high {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$power} {
        dict lappend supply_pins [$bterm getName] [$layer getName]
      }
      if {$power && $level eq "thp_partition" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] pin on [$layer getName]"
      } elseif {!$power && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {$level eq "thp_partition"} {
  foreach net {VDD VSS} {
    if {![dict exists $supply_pins $net] || "M6" ni [dict get $supply_pins $net]} {
      lappend high "$net has no pin on M6"
    }
  }
}
set supply_top [expr {$level eq "thp_partition" ? [routing_level M6] : [routing_level M9]}]
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set limit [expr {$power ? $supply_top : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
result layers [expr {[llength $high] == 0}] \
  "[llength $high] pins or wires above the level's layers (signals to $wanted_layer)[expr {[llength $high] ? {: } : {}}][join [lrange $high 0 4] {, }]"

# macros of the partition
# a global placement leaves cells off the rows, over blockages too, so only a legal one is held to the channels
if {$level eq "thp_partition"} {
  set row_origins [dict create]
  foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
  }
  set legal 1
  foreach inst $cells {
    if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
      set legal 0
      break
    }
  }

  set rams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set turned [lmap inst $rams {expr {[$inst getOrient] in {R0 MY} ? [continue] : "[$inst getName] [$inst getOrient]"}}]
  result macro_orientation [expr {[llength $rams] == 8 && [llength $turned] == 0}] \
    "[llength $rams] SRAMs (8), [llength $turned] turned other than R0 or MY[expr {[llength $turned] ? {: } : {}}][join $turned {, }]"

  # each pin edge faces another across a channel of 10 um or more, which standard cells are kept out of
  set channel [expr {10.0 * $dbu}]
  set hard_blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [box_of $blockage]}}]
  set faults {}
  foreach inst $rams {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [box_of $iterm]
      }
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set pin_x0 [tcl::mathfunc::min {*}[lmap box $pins {lindex $box 0}]]
    set pin_x1 [tcl::mathfunc::max {*}[lmap box $pins {lindex $box 2}]]
    if {$pin_x0 - $x0 < $x1 - $pin_x1} {
      set edge west
      set lane [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
      set edge east
      set lane [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
    set name [$inst getName]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {![contains $core_box $lane]} {
      lappend faults "$name pins face the core edge"
      continue
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps [box_of $other] $lane]} {
        lappend faults "$name channel narrower than 10 um against [$other getName]"
      }
    }

    # the facing macro lies across the channel with its own pins towards it
    set partner ""
    foreach other $rams {
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
        continue
      }
      if {$edge eq "west" && $ox1 <= $x0 && [$other getOrient] ne [$inst getOrient]} {
        if {$partner eq "" || $ox1 > [lindex [box_of $partner] 2]} {
          set partner $other
        }
      } elseif {$edge eq "east" && $ox0 >= $x1 && [$other getOrient] ne [$inst getOrient]} {
        if {$partner eq "" || $ox0 < [lindex [box_of $partner] 0]} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      lappend faults "$name has no facing macro"
    }

    set covered 0
    foreach blockage $hard_blockages {
      if {[contains $blockage $lane]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend faults "$name channel has no placement blockage"
    }
    if {$legal} {
      foreach cell $cells {
        if {[overlaps [box_of $cell] $lane]} {
          lappend faults "$name channel holds [$cell getName]"
          break
        }
      }
    }
  }
  result macro_channels [expr {[llength $faults] == 0}] \
    "[llength $faults] faults at [llength $rams] pin edges[expr {$legal ? {} : {, cells in channels not judged before legalization}}][expr {[llength $faults] ? {: } : {}}][join [lrange $faults 0 5] {, }]"
}

# partitions at the top
if {$level eq "palawan_thp"} {
  set parts [lmap inst $macros {expr {[[$inst getMaster] getName] eq "thp_partition" ? $inst : [continue]}}]
  set master [lindex $parts 0]
  set square 0
  if {[llength $parts]} {
    set master [[lindex $parts 0] getMaster]
    set square [expr {abs([um [$master getWidth]] - [um [$master getHeight]]) < 0.3}]
  }
  result partition_count [expr {[llength $parts] == 8 && $square}] "[llength $parts] partitions (8), square [expr {$square ? {yes} : {no}}]"

  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set north {}
  set south {}
  set turned {}
  foreach inst $parts {
    lassign [box_of $inst] x0 y0 x1 y1
    if {($y0 + $y1) / 2 > $middle} {
      lappend north [list $x0 $inst]
      set wanted R0
    } else {
      lappend south [list $x0 $inst]
      set wanted MX
    }
    if {[$inst getOrient] ne $wanted} {
      lappend turned "[$inst getName] [$inst getOrient] ($wanted)"
    }
  }
  result partition_orientation [expr {[llength $turned] == 0 && [llength $north] == 4 && [llength $south] == 4}] \
    "[llength $north] north and [llength $south] south, [llength $turned] turned[expr {[llength $turned] ? {: } : {}}][join $turned {, }]"

  set gaps {}
  foreach row [list $north $south] {
    set row [lmap pair [lsort -integer -index 0 $row] {lindex $pair 1}]
    for {set i 1} {$i < [llength $row]} {incr i} {
      lappend gaps [um [expr {[lindex [box_of [lindex $row $i]] 0] - [lindex [box_of [lindex $row [expr {$i - 1}]]] 2]}]]
    }
  }
  if {[llength $north] && [llength $south]} {
    set north_bottom [tcl::mathfunc::min {*}[lmap pair $north {lindex [box_of [lindex $pair 1]] 1}]]
    set south_top [tcl::mathfunc::max {*}[lmap pair $south {lindex [box_of [lindex $pair 1]] 3}]]
    lappend gaps [um [expr {$north_bottom - $south_top}]]
  }
  set wide [lmap gap $gaps {expr {$gap > 12.0 || $gap < 0.0 ? [format %.2f $gap] : [continue]}}]
  result partition_channels [expr {[llength $gaps] == 7 && [llength $wide] == 0}] \
    "[llength $gaps] channels, widest [format %.2f [tcl::mathfunc::max 0 {*}$gaps]] um (12 at most)"
}

# scan chains
# chains never mix clock domains, and none holds more than 1,200 flops
set flops [lmap inst $cells {expr {[is_flop $inst] ? $inst : [continue]}}]
set scan_flops [lmap inst $flops {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
if {$level eq "thp_partition"} {
  set own_chains 6
  set domains {core_clk core_clk core_clk core_clk core_clk core_clk}
} else {
  set own_chains 4
  set domains {core_clk core_clk core_clk apb_clk}
}
if {[llength $scan_flops] == 0} {
  result scan_chains 0 "no scan flop among [llength $flops] flops, so no chain is stitched"
} else {
  set faults {}
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
      lappend faults "scan_in\[$chain\] is not connected"
      continue
    }
    lassign [trace_chain $net] members end error
    lappend lengths [llength $members]
    incr on_chains [llength $members]
    if {$error ne ""} {
      lappend faults "chain $chain: $error"
    } elseif {$end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $end"
    }
    if {[llength $members] > 1200 || [llength $members] == 0} {
      lappend faults "chain $chain holds [llength $members] flops"
    }
    set roots [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
    if {[llength $roots] > 1 || ([llength $roots] == 1 && $roots ne [lindex $domains $chain])} {
      lappend faults "chain $chain is clocked from [join $roots {, }] ([lindex $domains $chain])"
    }
  }

  # the top passes chains 4 + 6p to 9 + 6p through partition p, so six neighbouring ports reach one partition
  if {$level eq "palawan_thp"} {
    set reached {}
    for {set port 4} {$port < 52} {incr port} {
      set chain [expr {($port - 4) % 6}]
      set net [port_net "scan_in\[$port\]"]
      set stops [expr {$net eq "NULL" ? {} : [next_stop $net]}]
      lassign [lindex $stops 0] kind iterm
      if {[llength $stops] != 1 || $kind ne "block" || [[$iterm getMTerm] getName] ne "scan_in\[$chain\]"} {
        lappend faults "scan_in\[$port\] does not reach a partition's scan_in\[$chain\]"
        continue
      }
      set inst [$iterm getInst]
      dict lappend reached [expr {($port - 4) / 6}] [$inst getName]
      set out [$inst findITerm "scan_out\[$chain\]"]
      set stops [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? {} : [next_stop [$out getNet]]}]
      if {[llength $stops] != 1 || [lindex $stops 0] ne [list port "scan_out\[$port\]"]} {
        lappend faults "[$inst getName] scan_out\[$chain\] does not reach scan_out\[$port\]"
      }
    }
    set owners [lsort -unique [concat {*}[dict values $reached]]]
    dict for {part names} $reached {
      if {[llength [lsort -unique $names]] != 1} {
        lappend faults "chains of partition $part reach [join [lsort -unique $names] {, }]"
      }
    }
    if {[llength $owners] != 8} {
      lappend faults "the pass-through chains reach [llength $owners] partitions (8)"
    }
  }

  set left [expr {[llength $flops] - $on_chains}]
  if {$left} {
    lappend faults "$left of [llength $flops] flops are on no chain"
  }
  result scan_chains [expr {[llength $faults] == 0}] \
    "$own_chains chains of [join $lengths {, }] flops[expr {[llength $faults] ? {: } : {}}][join [lrange $faults 0 5] {; }]"
}

finish
