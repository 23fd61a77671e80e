# buffers off the partitions
# The partitions cover 77% of the die and block every horizontal layer below M7. A buffer that repair puts on a
# straight wire over a partition is moved by detailed placement to the nearest free site, which is most often in
# a vertical channel tens of microns to the side, and the wires to it then cross the partition horizontally,
# where global routing has no capacity at all (12,259 of 14,307 overflowed gcells in a one-iteration route of
# the repaired top). Such a cell is moved up or down instead, at the same x, into the strip or spine beside the
# partition's nearer horizontal edge, before detailed placement legalizes it.
proc snap_off_partitions {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  # A clock cell over a partition of the first or last column may also go sideways into the west or east strip,
  # when that is nearer: moved only up or down, a clock gate copy at its registers' centre, 2 um east of the west
  # strip's edge, went 60 um into the spine (t-place-20: u_sequencer_gate/u_icg_leaf2, 541.7 ps routed against
  # 452 ps for its tap's other registers). Other cells keep to up or down: moved sideways too, 363 cells left the
  # spine's west end for the west strip, and global routing overflowed on 252 gcell edges at the spine's mouth
  # (t-place-21, first try). The channels between columns take no cell sideways, since their wires would cross a
  # partition.
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set clock_cell [string match ICG* [$master getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
        continue
      }
      set moves [list [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] [list [expr {$y1 - $y}] $x $y1]]
      if {$clock_cell && $x0 == $west} {
        lappend moves [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y]
      }
      if {$clock_cell && $x1 == $east} {
        lappend moves [list [expr {$x1 - $x}] $x1 $y]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "cells moved off the partitions: $moved"
}

# vertical layers closed in the north row's channels
# The output links of both rows cross the north row's partitions to the conveyor in the north strip, and only M7
# runs over a partition. The router gave the channels between those partitions more room than the partitions and
# took about 700 of the links up a channel on M3 for 180 um instead (t-route-8: 706 nets with over 100 um on M2
# and M3, slew up to 588 ps, setup -140.5 ps at a conveyor item). The channels hold tap cells and a few other
# cells, so M3 and M5 are blocked there except within 2 um of a cell other than a tap. The blockages are laid
# again after each placement. The router's region adjustment cannot serve: with it the channels' M3 and M5 read
# 6 and 15 times their room (t-place-20, first try), and a placement blockage fails the taps in the channels.
proc close_channels {} {
  set block [ord::get_db_block]
  set vertical [lmap name {M3 M5} {[ord::get_db_tech] findLayer $name}]
  set boxes [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
  set row [lsort -integer -index 0 [lmap box $boxes {
    expr {[$box yMin] == $north ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] : [continue]}
  }]]
  set channels [lmap left [lrange $row 0 end-1] right [lrange $row 1 end] {
    list [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]
  }]

  # earlier blockages
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ni $vertical} {
      continue
    }
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }

  set margin [ord::microns_to_dbu 2.0]
  set open 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set holes {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1
        && ![$inst isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend holes [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
    set from $y0
    foreach hole [concat [lsort -integer -index 0 $holes] [list [list $y1 $y1]]] {
      lassign $hole bottom top
      if {$bottom > $from} {
        foreach layer $vertical {
          odb::dbObstruction_create $block $layer $x0 $from $x1 $bottom
        }
      }
      set from [expr {max($from, $top)}]
    }
    incr open [llength $holes]
  }
  puts "channels closed on M3 and M5: [llength $channels], $open cells left open"
}

# clock branches around the partitions
# The tree builder and its wire repair buffer a branch on the straight line from driver to sinks. A branch
# whose straight line crosses a partition horizontally has no capacity there below M7, so the router takes it
# round through the spine or a strip, unbuffered and several times as long as the builder counted: in the
# global route of t-groute-9 the branch from the channel east of u_part4 to the west strip's leaf buffers took
# 283 ps instead of the builder's few tens and broke hold by 179 ps at the west strip's registers. Each such
# sink set is moved behind two tree buffers that carry the branch out to the partition's nearer horizontal
# edge, along it, and back in on the far side, so that each wire runs where it can be routed. Vertical
# crossings stay, since M7 runs vertically over the partitions.
proc detour_clock_nets {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set clearance [ord::microns_to_dbu 3.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # the clock network: from the clock ports through buffers, inverters and clock gates (the builder's wire
  # repair gives its new nets no clock type)
  set clock_nets [dict create]
  set queue [lmap port {core_clk apb_clk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![$inst isBlock] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set detours 0
  foreach net [dict values $clock_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    # the far sinks of each crossed partition
    set crossings [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found sx sy
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$dy > $y0 && $dy < $y1 && $sy > $y0 && $sy < $y1
            && min($dx, $sx) < $x0 && max($dx, $sx) > $x1} {
          dict lappend crossings $box $iterm
          break
        }
      }
    }
    dict for {box sinks} $crossings {
      lassign $box x0 y0 x1 y1
      set mean_y [expr {([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] + $dy) / ([llength $sinks] + 1)}]
      set edge_y [expr {$mean_y - $y0 < $y1 - $mean_y ? $y0 - $clearance : $y1 + $clearance}]
      set far_x [expr {$dx < $x0 ? $x1 + $clearance : $x0 - $clearance}]
      set near_x [expr {$dx < $x0 ? $x0 - $clearance : $x1 + $clearance}]
      set near_x [expr {$dx < $x0 ? min($dx, $near_x) : max($dx, $near_x)}]
      set input $net
      foreach {x tag} [list $near_x a $far_x b] {
        set name "detour_${detours}_$tag"
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        $inst setLocation $x $edge_y
        $inst setPlacementStatus PLACED
        set input $output
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input
      }
      puts [format "clock detour %d: %s, %d sinks round the partition at y %.2f um" $detours [$net getName] \
        [llength $sinks] [ord::dbu_to_microns $edge_y]]
      incr detours
    }
  }
  puts "clock detours: $detours"
}
