# The shortest path into an SRAM input takes 82.1 ps at FF against 50 ps of hold and 10 ps of uncertainty (6_repair,
# ideal clock), so the SRAM clock pins need no lead over the registers and are balanced with them.
set early_lead_ps 0.0

# The builder's dummy loads would be left behind on the leaves that are built again below.
set leaf_size 20
set branch_size 10
set tree_options [list -sink_clustering_enable -sink_clustering_size $leaf_size -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load]

# A gate copy drives a leaf. ICGx8DC takes 32 ps into 23 fF at SS, where the tree buffer takes 30 ps and the
# netlist's ICGx1 took 100 ps.
set gate_cell ICGx8DC_ASAP7_75t_L

# clock gates as leaves
# The builder gives each clock gate a tree of its own below a macro tree of the gates, and pads the free
# registers with delay buffers to match (p-eco-4: 11 levels to a free flop, 10 to 12 to a gated one). The gates'
# registers are therefore hung on the root for the build, and the two lowest levels are built again afterwards, so
# that a copy of a gate stands where a leaf buffer would.
proc before_tree {} {
  set ::gate_of [dict create]
  set ::gate_uses [dict create]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clock [[$gate findITerm CLK] getNet]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ::gate_of $iterm $gate
        $iterm disconnect
        $iterm connect $clock
      }
    }
    [$gate findITerm CLK] disconnect
    dict set ::gate_uses $gate 0
  }
  puts "clock gates taken off: [dict size $::gate_uses], their registers: [dict size $::gate_of]"
}

# items, each a list of an object and its x and y, in groups of at most size and of nearly equal size, split
# across the longer side
proc split_group {items size {groups 0}} {
  if {$groups == 0} {
    set groups [expr {([llength $items] + $size - 1) / $size}]
  }
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $across $items]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $groups)}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $size $first] \
    [split_group [lrange $sorted $cut end] $size [expr {$groups - $first}]]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# Below each stem, the net that feeds the builder's branch buffers, the registers are grouped by gate and place
# into leaves of equal size, a tree buffer for free registers and a gate copy for gated ones, and the leaves by
# place into branches of equal size.
proc after_tree {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::tree_buffer]
  set gate_master [[ord::get_db] findMaster $::gate_cell]

  # stems, with the builder's branch and leaf buffers below them
  set stem_branches [dict create]
  set stem_leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf [driver_of $net]
    set sinks [llength [lmap iterm [loads_of $net] {expr {[$iterm isClocked] ? 1 : [continue]}}]]
    if {!$sinks || $leaf eq "" || [[$leaf getMaster] getName] ne $::tree_buffer} {
      continue
    }
    set branch [driver_of [[$leaf findITerm A] getNet]]
    if {$branch eq "" || [[$branch getMaster] getName] ne $::tree_buffer} {
      continue
    }
    set stem [[$branch findITerm A] getNet]
    dict lappend stem_branches $stem $branch
    dict lappend stem_leaves $stem $leaf
  }

  set leaf_count 0
  set branch_count 0
  dict for {stem branches} $stem_branches {
    set spare_branches [lsort -unique $branches]
    set spare_leaves [lsort -unique [dict get $stem_leaves $stem]]

    # registers by gate, then leaves by place
    set by_gate [dict create]
    foreach leaf $spare_leaves {
      foreach iterm [loads_of [[$leaf findITerm Y] getNet]] {
        lassign [$iterm getAvgXY] found x y
        set gate [expr {[dict exists $::gate_of $iterm] ? [dict get $::gate_of $iterm] : "free"}]
        dict lappend by_gate $gate [list $iterm $x $y]
      }
    }
    set leaves {}
    dict for {gate items} $by_gate {
      foreach group [split_group $items $::leaf_size] {
        lappend leaves [list [list $gate $group] {*}[centre $group]]
      }
    }

    foreach branch_group [split_group $leaves $::branch_size] {
      set spare_branches [lassign $spare_branches branch]
      if {$branch eq ""} {
        set branch [odb::dbInst_create $block $buffer_master clkbuf_branch_$branch_count]
        [$branch findITerm A] connect $stem
        [$branch findITerm Y] connect [clock_net $block clknet_branch_$branch_count]
      }
      place_at $branch [centre $branch_group]
      set branch_net [[$branch findITerm Y] getNet]
      incr branch_count

      foreach leaf [lmap item $branch_group {lindex $item 0}] {
        lassign $leaf gate group
        if {$gate eq "free"} {
          set spare_leaves [lassign $spare_leaves driver]
          if {$driver eq ""} {
            set driver [odb::dbInst_create $block $buffer_master clkbuf_regrouped_$leaf_count]
            [$driver findITerm Y] connect [clock_net $block clknet_regrouped_$leaf_count]
          }
          set input A
          set output Y
        } else {
          # the gate itself serves its first leaf, copies serve the others
          set count [dict get $::gate_uses $gate]
          dict set ::gate_uses $gate [expr {$count + 1}]
          if {$count == 0} {
            set driver $gate
            $gate swapMaster $gate_master
          } else {
            set driver [odb::dbInst_create $block $gate_master "[$gate getName]_copy$count"]
            foreach pin {ENA SE} {
              [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$driver findITerm GCLK] connect \
              [clock_net $block "[[[$gate findITerm GCLK] getNet] getName]_copy$count"]
          }
          set input CLK
          set output GCLK
        }
        [$driver findITerm $input] disconnect
        [$driver findITerm $input] connect $branch_net
        place_at $driver [centre $group]
        set net [[$driver findITerm $output] getNet]
        foreach item $group {
          set iterm [lindex $item 0]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        incr leaf_count
      }
    }

    # buffers of the builder's that were not needed again
    foreach driver [concat $spare_leaves $spare_branches] {
      set net [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  set gated [tcl::mathop::+ {*}[dict values $::gate_uses]]
  puts "below [dict size $stem_branches] stems: $branch_count branches, $leaf_count leaves, $gated of them\
    copies of the [dict size $::gate_uses] clock gates"

  sram_branches $stem_branches

  # a buffer at the clock pin
  # The tree's root stands at the middle of the die. Driven from the port's BUFx4 over the 89 um from the pin, its
  # input came 77 ps after the edge.
  set port [$block findBTerm core_clk]
  set root [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_pin]
  set net [clock_net $block clknet_pin]
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$port getBPins] 0] getBBox]
  place_at $buffer [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]]
  detailed_placement
}

# latency of the rising edge at the slow corner, midway between early and late
proc arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corner [lindex $::corners 0]
  set value {}
  dict for {clock by_corner} $times {
    if {[dict exists $by_corner $corner]} {
      lappend value [sta::time_sta_ui [dict get $by_corner $corner]]
    }
  }
  return [tcl::mathfunc::max {*}$value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# SRAM clock pins
# Each SRAM's clock pin gets a buffer of its own beside a VDD strap, and the buffers that lie together share a
# branch. The SRAMs lie along the north edge, far from every stem, so the branch buffer stands halfway between its
# feeding net's driver and its SRAMs. It is fed from the stem nearest its SRAMs or from one of the two nets above
# it, whichever brings the pins nearest early_lead_ps ahead of the mean register arrival.
proc sram_branches {stems} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_buffer]

  # buffers that lie within 25 um of one another share a branch
  set clusters {}
  foreach early $::early_pins {
    set iterm [lindex $early 0]
    lassign [$iterm getAvgXY] found px py
    lassign [early_buffer_site $px $py] x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      foreach item [lindex $clusters $index] {
        if {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) <= [ord::microns_to_dbu 25.0]} {
          lset clusters $index end+1 [list $iterm $x $y]
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      lappend clusters [list [list $iterm $x $y]]
    }
  }

  set branches {}
  set index 0
  foreach cluster $clusters {
    lassign [centre $cluster] cx cy
    set best ""
    set best_distance 1e18
    foreach stem [dict keys $stems] {
      lassign [[driver_of $stem] getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $stem
      }
    }
    set feeds [list $best]
    for {set level 0} {$level < 2} {incr level} {
      set above [[[driver_of [lindex $feeds end]] findITerm A] getNet]
      if {[driver_of $above] eq ""} {
        break
      }
      lappend feeds $above
    }
    set branch [odb::dbInst_create $block $master clkbuf_sram_[llength $branches]]
    [$branch findITerm Y] connect [clock_net $block clknet_sram_[llength $branches]]
    foreach item $cluster {
      lassign $item iterm x y
      set buffer [odb::dbInst_create $block $master early_clkbuf_$index]
      [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
      [$buffer findITerm Y] connect [clock_net $block early_clknet_$index]
      $iterm connect [[$buffer findITerm Y] getNet]
      place_at $buffer [list $x $y]
      incr index
    }
    lappend branches [list $branch $feeds [list $cx $cy] [lmap item $cluster {lindex $item 0}]]
  }

  # each feed in turn, keeping for each branch the one whose SRAM pins came nearest their target
  set_propagated_clock [all_clocks]
  set registers [lmap pin [sta::all_registers -clock_pins] {
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
  }]
  set chosen [dict create]
  for {set level 0} {$level < 3} {incr level} {
    foreach item $branches {
      lassign $item branch feeds centre iterms
      set feed [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $feed
      lassign [[driver_of $feed] getLocation] x y
      place_at $branch [list [expr {($x + [lindex $centre 0]) / 2}] [expr {($y + [lindex $centre 1]) / 2}]]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr {[mean [lmap pin $registers {arrival_ps $pin}]] - $::early_lead_ps}]
    foreach item $branches {
      lassign $item branch feeds centre iterms
      set arrival [mean [lmap iterm $iterms {
        arrival_ps [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }]]
      set error [expr {abs($arrival - $target)}]
      puts [format "SRAM branch %s from %s: pins at %.1f ps, target %.1f" [$branch getName] \
        [[[$branch findITerm A] getNet] getName] $arrival $target]
      if {![dict exists $chosen $branch] || $error < [lindex [dict get $chosen $branch] 1]} {
        dict set chosen $branch [list $level $error]
      }
    }
  }
  foreach item $branches {
    lassign $item branch feeds centre iterms
    set feed [lindex $feeds [expr {min([lindex [dict get $chosen $branch] 0], [llength $feeds] - 1)}]]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $feed
    lassign [[driver_of $feed] getLocation] x y
    place_at $branch [list [expr {($x + [lindex $centre 0]) / 2}] [expr {($y + [lindex $centre 1]) / 2}]]
  }
}

# SRAM clock buffers beside a VDD strap
# Two such buffers between straps, on the cell rails alone, dropped 6.9 mV in p-eco-4. Each one is now placed
# east of the M5 strap that lies nearest its clock pin over a row.
proc early_buffer_site {px py} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set gap [ord::microns_to_dbu 0.1]
  set width [ord::microns_to_dbu 1.0]
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach strap $straps {
      lassign $strap x bottom top
      set x [expr {$x + $gap}]
      if {$x < [$box xMin] || $x + $width > [$box xMax] || [$box yMin] < $bottom || [$box yMax] > $top} {
        continue
      }
      set distance [expr {abs($x - $px) + abs([$box yMin] - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x [$box yMin]]
      }
    }
  }
  return $best
}
