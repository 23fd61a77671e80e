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
  set band [ord::microns_to_dbu 5.2]
  set left 1e12
  set right 0
  set south 1e12
  set north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "thp_partition"} {
      continue
    }
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
  set left [expr {int($left)}]
  set right [expr {int($right)}]
  set south_top [row_floor [expr {int($south) - $halo}]]
  set south_split [expr {$south_top - 15 * [ord::microns_to_dbu 0.27]}]
  set north_bottom [expr {[row_floor [expr {int($north) + $halo}]] + [ord::microns_to_dbu 0.27]}]
  set north_split [expr {$north_bottom + 15 * [ord::microns_to_dbu 0.27]}]
  set ::control_right [expr {$left + $width}]

  set channel_x [expr {($left + $right) / 2}]
  set spine_y [expr {($south_top + $north_bottom) / 2}]
  set reach [ord::microns_to_dbu 4.0]
  set rise [ord::microns_to_dbu 40.0]

  # west strip: distributor, beside the tone input pins, the peak engine and the reserved-tone table that both read
  # centre of the spine: the reset synchronizers and pipelines, within 600 um of every flop that they reset
  # south strip: the south row's merge next to the partitions, the APB register file and MBIST under u_part4
  # next to the APB pins
  # north strip: the north row's merge next to the partitions
  # south strip beside the control: the collector's host response register and the and-or in front of it,
  # next to the command core that it feeds
  # east strip: output queue, beside the output multiplexer's band, and the peak request registers beside the
  # peak pins, whose input delay leaves them half a cycle (t-place-10: -193.6 ps at SS with the registers at
  # the west strip's end of the wire)
  # With the peak engine in the south strip as well, global routing overflowed there (18,000 gcell edges) and
  # over the south row's output edges (36,000), while the north strip stayed nearly empty. In the north strip,
  # whose free height is 14 um, its nets needed more horizontal tracks than the strip holds, and a five-iteration
  # route left 2,761 gcell edges of overflow (t-groute-7). The west strip is 35 um wide and 406 um tall, held
  # only the distributor (435 um2), and lies between the engine's partners: the distributor that takes its steps
  # and the APB register file whose reserved-tone table it reads. There the same route left 684 (t-place-5).
  set grant_left [expr {$right - [ord::microns_to_dbu 60.0]}]
  set boxes [dict create \
    south_merge [list $left $south_split [expr {$grant_left - $halo}] $south_top] \
    south_grant [list $grant_left $south_split $right $south_top] \
    south_control [list $left [$core yMin] $::control_right $south_split] \
    south_response [list [expr {$::control_right + $halo}] [$core yMin] $right $south_split] \
    north_merge [list $left $north_bottom [expr {$grant_left - $halo}] $north_split] \
    north_grant [list $grant_left $north_bottom $right $north_split] \
    east_queue [list [expr {$right + $halo}] [$core yMin] [expr {[$core xMax] - $band}] [$core yMax]] \
    west_input [list [$core xMin] [$core yMin] [expr {$left - $halo}] [$core yMax]] \
    reset_centre [list [expr {$channel_x - $reach}] [expr {$spine_y - $rise}] [expr {$channel_x + $reach}] \
      [expr {$spine_y + $rise}]]]
  set ::fence_groups {}
  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set ::fence_groups $name [odb::dbGroup_create $region $name]
    puts [format "fence %s %.2f %.2f %.2f %.2f" $name {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }

  # whole units
  set assigned [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(peak|peak_reset|dist_reset)/} $name]} {
      dict set assigned $inst west_input
    } elseif {[regexp {^east_peak_} $name]} {
      dict set assigned $inst east_queue
    } elseif {[regexp {^u_control/u_apb_regs/u_table/} $name]} {
      dict set assigned $inst west_input
    } elseif {[regexp {^u_control/u_(apb_regs|cmd_core|mbist)/} $name]} {
      dict set assigned $inst south_control
    } elseif {[regexp {^u_dist/} $name]} {
      dict set assigned $inst west_input
    } elseif {[regexp {^u_control/u_reset/u_apb_rst_core_sync/} $name]} {
      continue
    } elseif {[regexp {^u_control/u_reset/} $name]} {
      dict set assigned $inst reset_centre
    }
  }

  # each row's merge registers and link requests, the output queue's entries and the host response register,
  # with the logic in front of them
  # Left free, the response register and its and-or over all eight partitions settled in the spine (1,525
  # cells with the request logic), on the horizontal tracks that the input broadcast needs, and the spine
  # overflowed. The response's and-or now sits in the south strip, and the north row's response words cross
  # the rows on vertical tracks.
  # Each strip's valid flag sits by the queue, whose take and push select read it, and each strip's grant
  # estimate reads it across the die once (t-place-10: valid_q -> entries -160.5 ps at SS on 711 endpoints).
  # Each strip's grant registers and estimate sit at the strip's east end, next to the queue, so that the loop
  # from the valid flags and the queue's count through the estimate to the grants stays there, and the grants
  # and requests of the far partitions have the whole cycle for the strip's length (t-place-11: valid_q ->
  # estimate -> last_grant -352.4 ps at SS after the tree, with the estimate and the grant registers placed
  # apart).
  set seeds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_coll/g_strip\\\[[01]\\\]\.valid_q} $name]} {
      dict set assigned $inst east_queue
    } elseif {[regexp {^u_coll/g_strip\\\[([01])\\\]\.(ready_strip|request_q|last_grant|u_merge_granted|u_estimate)} $name -> strip]} {
      lappend seeds [list $inst [expr {$strip ? "south_grant" : "north_grant"}]]
    } elseif {[regexp {^u_coll/g_strip\\\[([01])\\\]} $name -> strip]} {
      lappend seeds [list $inst [expr {$strip ? "south_merge" : "north_merge"}]]
    } elseif {[regexp {^u_coll/request\\\[([0-7])\\\]} $name -> part]} {
      lappend seeds [list $inst [expr {$part >= 4 ? "south_merge" : "north_merge"}]]
    } elseif {[regexp {^u_coll/g_entry\\\[} $name]} {
      lappend seeds [list $inst east_queue]
    } elseif {[regexp {^u_coll/(response_(data|valid)|u_response_reset/)} $name]} {
      lappend seeds [list $inst south_response]
    }
  }
  foreach seed $seeds {
    lassign $seed inst fence
    dict set assigned $inst $fence
  }
  while {[llength $seeds]} {
    lassign [lindex $seeds end] inst fence
    set seeds [lrange $seeds 0 end-1]
    set master [[$inst getMaster] getName]
    set pins [expr {[regexp {^(DFF|SDF)} $master] ? {D} : [regexp {^ICG} $master] ? {ENA} : {}}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength $pins] && [lsearch -exact $pins [[$iterm getMTerm] getName]] < 0} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $assigned $source] || [$source getGroup] ne "NULL"
            || ![string match u_coll/* [$source getName]] || [regexp {^(DFF|SDF|ICG)} [[$source getMaster] getName]]} {
          continue
        }
        dict set assigned $source $fence
        lappend seeds [list $source $fence]
      }
    }
  }

  dict for {inst fence} $assigned {
    if {[$inst getGroup] eq "NULL"} {
      [dict get $::fence_groups $fence] addInst $inst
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
  }
}

source flow/place.tcl
