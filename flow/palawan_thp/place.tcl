# The partitions block M1 to M6 over 77% of the die, so the routability mode reads most tiles as overflowed,
# inflates nearly every cell and spreads each unit over every strip and channel. At a target density equal to the
# top's own 60% the placer does the same. The top is therefore placed timing-driven only, at a density that lets
# each unit stay together.
set top_density 0.80

# unit fences
# Left free, the placer packs the peak engine, the APB register file and the collector into the spine and the
# channels, whose horizontal tracks the input broadcast needs, and global routing overflows there. Each unit is
# fenced into a strip while the placer runs. The fences are taken away before the database is written, so that
# repair and clock buffers can sit next to their loads. The timing-driven mode keeps
# no buffers of its own: they would join no fence, and the placer then piles them over the partitions.
proc row_floor {y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [ord::microns_to_dbu 0.27]
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
}

proc make_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu 1.0]
  set left 1e12
  set right 0
  set south 1e12
  set north 0
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "thp_partition"} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
    dict set columns [$box xMin] [$box xMax]
  }
  set left [expr {int($left)}]
  set right [expr {int($right)}]
  set south_top [row_floor [expr {int($south) - $halo}]]
  set north_bottom [expr {[row_floor [expr {int($north) + $halo}]] + [ord::microns_to_dbu 0.27]}]
  set ::control_right [dict get $columns [lindex [lsort -integer [dict keys $columns]] 0]]

  # the spine lies between the south row's top edge and the north row's bottom edge
  set spine_bottom 0
  set spine_top 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "thp_partition"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $south} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set spine_bottom [expr {[row_floor [expr {int($spine_bottom) + $halo}]] + [ord::microns_to_dbu 0.27]}]
  set spine_top [row_floor [expr {int($spine_top) - $halo}]]

  set channel_x [expr {($left + $right) / 2}]
  set spine_y [expr {($spine_bottom + $spine_top) / 2}]
  set reach [ord::microns_to_dbu 4.0]
  set rise [ord::microns_to_dbu 4.0]

  # west strip: input register, distributor, peak engine, reserved-tone table, command bridge and MBIST sequencer
  # south strip under the first column: the APB register file next to the APB pins, kept together for its read
  # multiplexer
  # spine, one fence a column: the spine stage and the column control of that column, the credit return and
  # reset registers that sit there and the peak report lane's register of that column
  # north strip, one fence a column: that column's conveyor register
  # east strip: output and host response registers, the heads of the outcome and notice lanes, the peak report
  # register
  # centre of the spine: the reset synchronizers
  # Each column's fences span the column's partitions, so that the placer lines each bit up with its pins.
  set boxes [dict create \
    south_control [list $left [$core yMin] $::control_right $south_top] \
    east_queue [list [expr {$right + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
    west_input [list [$core xMin] [$core yMin] [expr {$left - $halo}] [$core yMax]] \
    reset_centre [list [expr {$channel_x - $reach}] [expr {$spine_y - $rise}] [expr {$channel_x + $reach}] \
      [expr {$spine_y + $rise}]]]
  set column 0
  foreach x_min [lsort -integer [dict keys $columns]] {
    set x_max [dict get $columns $x_min]
    if {$column == 1 || $column == 2} {
      set reset_left [expr {$channel_x - $reach - $halo}]
      set reset_right [expr {$channel_x + $reach + $halo}]
      if {$column == 1} {
        set x_max [expr {min($x_max, $reset_left)}]
      } else {
        set x_min [expr {max($x_min, $reset_right)}]
      }
    }
    dict set boxes spine_$column [list $x_min $spine_bottom $x_max $spine_top]
    dict set boxes north_$column [list $x_min $north_bottom $x_max [$core yMax]]
    incr column
  }
  set ::fence_groups {}
  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set ::fence_groups $name [odb::dbGroup_create $region $name]
    puts [format "fence %s %.2f %.2f %.2f %.2f" $name {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }

  set assigned [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_coll/g_column\\\[([0-3])\\\]\.u_conveyor/} $name -> column]} {
      dict set assigned $inst north_$column
    } elseif {[regexp {^u_coll/g_column\\\[([0-3])\\\]\.} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^u_coll/} $name]} {
      dict set assigned $inst east_queue
    } elseif {[regexp {^u_dist/g_stage\\\[([0-3])\\\]\.} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^u_dist/g_return\\\[[0-7]\\\]\.g_hop\\\[([0-3])\\\]\.} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^u_dist/(spine_|u_spine_)} $name]} {
      dict set assigned $inst spine_0
    } elseif {[regexp {^g_part_reset\\\[([0-3])\\\]\.} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^g_peak_lane\\\[([1-3])\\\]\.} $name -> lane]} {
      dict set assigned $inst spine_[expr {4 - $lane}]
    } elseif {[regexp {^east_peak_} $name]} {
      dict set assigned $inst east_queue
    } elseif {[regexp {^u_control/u_apb_regs/u_table/} $name]} {
      dict set assigned $inst west_input
    } elseif {[regexp {^u_control/u_apb_regs/} $name]} {
      dict set assigned $inst south_control
    } elseif {[regexp {^g_column_reset\\\[([0-3])\\\]\.} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^u_west_reset/} $name]} {
      dict set assigned $inst spine_1
    } elseif {[regexp {^u_east_reset/} $name]} {
      dict set assigned $inst spine_2
    } elseif {[regexp {^u_part_reset([23])/} $name -> column]} {
      dict set assigned $inst spine_$column
    } elseif {[regexp {^u_control/u_reset/u_apb_rst_core_sync/} $name]} {
      dict set assigned $inst west_input
    } elseif {[regexp {^u_control/u_reset/} $name]} {
      dict set assigned $inst reset_centre
    } elseif {[regexp {^(u_control/|u_dist/|u_peak/|u_dist_reset/|u_peak_reset/|u_bridge_reset/)} $name]} {
      dict set assigned $inst west_input
    }
  }

  # A gate in front of a stage register, such as its synchronous reset, goes with the register. Left in its unit's
  # fence, the credit return registers' reset gates sat in the west strip and each hop crossed the die twice
  # (5_place: dist_host_credit of u_part7 to its first return register -2,003 ps). A second pass takes an inverter
  # or buffer in front of such a gate too, since an inverter ahead of a reset AND stayed in the west strip and its
  # hop crossed the spine twice (t-place-15: credit_q of hop 3 to hop 2 -18.1 ps at global route). Any gate in the
  # second pass took 210 gates into the spine and overflowed it (t-place-16).
  set first_followers {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set followed [dict create]
    dict for {inst fence} $assigned {
      if {![regexp {^(west_input|east_queue|south_control)$} $fence]
          || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
          || ($pass > 0 && ![regexp {^(INV|BUF)} [[$inst getMaster] getName]])} {
        continue
      }
      set targets {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set sink [$load getInst]
          if {![dict exists $assigned $sink]} {
            set targets {none}
            break
          }
          set sink_fence [dict get $assigned $sink]
          if {[regexp {^(DFF|SDF)} [[$sink getMaster] getName]]
              || ($pass > 0 && [dict exists $first_followers $sink])} {
            lappend targets $sink_fence
          } else {
            set targets {none}
            break
          }
        }
      }
      set targets [lsort -unique $targets]
      if {[llength $targets] == 1 && [regexp {^(spine|north)_} [lindex $targets 0]]} {
        dict set followed $inst [lindex $targets 0]
      }
    }
    dict for {inst fence} $followed {
      dict set assigned $inst $fence
    }
    if {$pass == 0} {
      set first_followers $followed
    }
    puts "gates that follow their stage registers, pass $pass: [dict size $followed]"
  }

  set ::spine_flops [dict create]
  dict for {inst fence} $assigned {
    if {[$inst getGroup] eq "NULL"} {
      [dict get $::fence_groups $fence] addInst $inst
    }
    if {[regexp {^spine_([0-3])$} $fence -> column] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set ::spine_flops $inst $column
    }
  }
  foreach name [dict keys $::fence_groups] {
    puts "fence $name [llength [[dict get $::fence_groups $name] getInsts]] cells"
  }
}

# port buffers follow their pins into the fences along the edges
proc fence_port_buffers {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin] && [$box xMax] < $::control_right} {
      set fence south_control
    } elseif {[$box xMax] >= [$die xMax]} {
      set fence east_queue
    } elseif {[$box xMin] <= [$die xMin]} {
      set fence west_input
    } else {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && ![$inst isBlock] && [regexp {^(input|output)\d+$} [$inst getName]]} {
        [dict get $::fence_groups $fence] addInst $inst
      }
    }
  }
}

proc remove_fences {} {
  dict for {name group} $::fence_groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set ::fence_groups {}
}

# Each spine stage's bit lies beside its column's pin of that bit, so that every bit travels one pitch to the
# next column and the spine carries one copy of the bus. Timing-driven placement piled stage 0's 218 registers
# at the west end of the spine, where their outputs fanned out over two columns and the spine and the west strip
# overflowed on 18,416 gcell edges (t-place-13). After global placement each stage register that drives
# partition pins is moved to the x of its bit's pin in its own column, and legalization follows in repair.
proc align_stage_bits {} {
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thp_partition"} {
      lappend columns [[$inst getBBox] xMin]
    }
  }
  set columns [lsort -integer -unique $columns]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set moved 0
  dict for {inst column} $::spine_flops {
    # the flops have only QN, so the pins sit behind an inverter or a buffer
    set west {}
    set nets {}
    set followers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] 0]
      }
    }
    while {[llength $nets]} {
      lassign [lindex $nets 0] net depth
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        if {[$sink isBlock]} {
          set x [[$load getBBox] xMin]
          if {$west eq "" || $x < $west} {
            set west $x
          }
        } elseif {$depth < 2 && [regexp {^(INV|BUF)} [[$sink getMaster] getName]]} {
          lappend followers $sink
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [list [$out getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
    if {$west eq ""} {
      continue
    }
    set pin_column 0
    foreach edge $columns {
      if {$edge <= $west} {
        set pin_column [lsearch -exact $columns $edge]
      }
    }
    set x [expr {$west - ($pin_column - $column) * $pitch}]
    foreach cell [concat [list $inst] $followers] {
      lassign [$cell getLocation] old_x y
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
  puts "stage registers aligned with their pins: $moved"
}

# Each conveyor item register sits at the x of its bit's link pins, with the gates in front of it, so that the
# link runs straight up from the spine and the item travels one pitch to the next column's multiplexer. Left to
# the timing-driven placer, column 0's item registers lay up to 151 um along the strip from their multiplexers
# and column 3's were drawn 107 um on average towards the east queue (t-place-20), so the strip carried each
# item's bit along it twice, and the router took the links round on M2 and M4 (t-eco-9: u_part4/coll_data[7]
# -237.4 ps, 98.7 um of M2 and 86 vias). After global placement each item register and the gates of its data
# input's cone, down to the partitions' pins, are moved to the mean x of those pins; legalization follows.
proc align_conveyor_bits {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_coll/g_column\\\[([0-3])\\\]\.u_conveyor/} [$inst getName] -> column]
        || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    # the cone: the gates that serve this register alone, up to four levels ahead of it, and the partitions' pins
    # that they read; a shared gate, such as a multiplexer's select, ends the trace
    set cone {}
    set pins {}
    set nets [list [list [$d getNet] 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net depth
      set nets [lrange $nets 1 end]
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1} {
        continue
      }
      set source [$driver getInst]
      if {[$source isBlock]} {
        lappend pins [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
      } elseif {$depth < 4 && ![regexp {^(DFF|SDF|ICG)} [[$source getMaster] getName]]} {
        lappend cone $source
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend nets [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    if {![llength $pins]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    foreach cell [concat [list $inst] $cone] {
      lassign [$cell getLocation] old_x y
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
  puts "conveyor registers aligned with their links: $moved"
}

rename global_placement global_placement_flow
proc global_placement {args} {
  set args [lsearch -all -inline -not -exact $args -routability_driven]
  set index [lsearch -exact $args -density]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::top_density
  }
  if {![info exists ::fence_groups]} {
    make_fences
  }
  fence_port_buffers
  if {[lsearch -exact $args -timing_driven] >= 0} {
    lappend args -keep_resize_below_overflow 0
  }
  global_placement_flow {*}$args
  if {[lsearch -exact $args -timing_driven] >= 0} {
    remove_fences
    align_stage_bits
    align_conveyor_bits
  }
}

source flow/place.tcl
