source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/legalize.tcl
read_stage 6_repair

set block [ord::get_db_block]
set tree_buffer BUFx16f_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $tree_buffer]

# partitions off the tree
# The builder would put the partitions' clock pins on its macro tree together with the top's clock gates, and
# balance the whole register tree against the partitions' own tree paths. They get a trunk of their own below.
set partition_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "thp_partition"} {
    set iterm [$inst findITerm core_clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
puts "partition clock pins taken off: [llength $partition_pins]"

# clock gates as leaves
# With each gate in front of a subtree of its own, copied until its registers lay within 120 um, the gated
# registers came 90 to 150 ps behind their gate and every other branch was delayed to match: the top's registers
# arrived at 520 to 580 ps at SS while the partitions' came about 100 ps earlier (t-place-18). As in the
# partition, the gates' registers are therefore hung on the gate's own clock for the build, so that the taps and
# the builder group them by place with the free ones, and the leaves are built again afterwards with a copy of
# the gate in place of each leaf buffer of gated registers.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set leaf_size 20
set gate_of [dict create]
set gate_uses [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        error "[$gate getName] drives the clock gate [[$iterm getInst] getName]"
      }
      dict set gate_of $iterm $gate
      $iterm disconnect
      $iterm connect $clock
    }
  }
  [$gate findITerm CLK] disconnect
  dict set gate_uses $gate 0
}
puts "clock gates taken off: [dict size $gate_uses], their registers: [dict size $gate_of]"

proc place_at_centroid {inst sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# taps by region
# The partitions leave the top's registers in the strips round the die, the spine and the channels. Built from
# the clock port alone, the builder's H-tree puts its branch points over the partitions, and the branches from
# there to the leaf clusters in the strips differ by hundreds of microns: t-route-1's tree spread its registers
# from 530 to 813 ps at SS, and in t-route-2 two registers of the peak engine in the west strip stood 350 ps
# apart at FF. Each strip, the spine and the channels are therefore cut into groups of the root's sinks no wider
# than 100 um, and each group gets a tap buffer at its centroid. The builder then makes a tree below each tap
# and balances the taps from the port, so that every branch of the H-tree ends at a tap beside its registers.
set tap_span [ord::microns_to_dbu 100.0]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thp_partition"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions_west [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]]
set partitions_south [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 1}]]
set partitions_east [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]]
set partitions_north [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]]

proc tap_zone {x y} {
  if {$x < $::partitions_west} {
    return west
  } elseif {$x > $::partitions_east} {
    return east
  } elseif {$y > $::partitions_north} {
    return north
  } elseif {$y < $::partitions_south} {
    return south
  }
  return middle
}

proc split_tap_group {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $::tap_span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_tap_group [lrange $sorted 0 [expr {$half - 1}]]] [split_tap_group [lrange $sorted $half end]]]
}

foreach clock {core_clk apb_clk} prefix {tap apb_tap} {
  set root_net [[$block findBTerm $clock] getNet]
  set zone_sinks [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend zone_sinks [tap_zone $x $y] [list $iterm $x $y]
    }
  }
  set tap_count 0
  dict for {zone sinks} $zone_sinks {
    set index 0
    foreach group [split_tap_group $sinks] {
      set name ${prefix}_${zone}_$index
      incr index
      set tap [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$tap findITerm A] connect $root_net
      [$tap findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centroid $tap $group
      incr tap_count
      puts [format "%s: %d sinks at %.1f %.1f um" $name [llength $group] \
        {*}[lmap value [$tap getLocation] {ord::dbu_to_microns $value}]]
    }
  }
  puts "$clock taps: $tap_count"
}
snap_off_partitions
detailed_placement

# register tree
# Buffers every 80 um on long branches and around the partitions, since most of the die is blocked and the
# builder's branches otherwise run unbuffered across it. The tree's nets take no wider spacing: global routing
# gave it up net by net, restarting its congestion iterations for each (six restarts in 20 minutes of a scratch
# route of t-cts-5's database).
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 80 -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# leaves built again
# Below each net of the tree that feeds leaf buffers, the registers of those leaves are grouped by gate and place
# into leaves of at most leaf_size: a tree buffer of the builder's for free registers, and the gate or a copy of
# it for gated ones, each fed from that net and placed at its registers' centre.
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

proc leaf_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set parents [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf [driver_of $net]
  if {$leaf eq "" || [[$leaf getMaster] getName] ne $tree_buffer} {
    continue
  }
  set loads [loads_of $net]
  if {![llength $loads] || [llength [lmap iterm $loads {expr {[$iterm isClocked] ? [continue] : 1}}]]} {
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  if {$parent ne "NULL"} {
    dict lappend parents $parent $leaf
  }
}
set leaf_count 0
set regrouped 0
dict for {parent leaves} $parents {
  set by_gate [dict create]
  set gated 0
  foreach leaf $leaves {
    foreach iterm [loads_of [[$leaf findITerm Y] getNet]] {
      lassign [$iterm getAvgXY] found x y
      set gate [expr {[dict exists $gate_of $iterm] ? [dict get $gate_of $iterm] : "free"}]
      incr gated [expr {$gate ne "free"}]
      dict lappend by_gate $gate [list $iterm $x $y]
    }
  }
  if {!$gated} {
    continue
  }
  incr regrouped
  set spare $leaves
  dict for {gate items} $by_gate {
    foreach group [split_group $items $leaf_size] {
      if {$gate eq "free"} {
        set spare [lassign $spare driver]
        if {$driver eq ""} {
          set driver [odb::dbInst_create $block $buffer_master clkbuf_regrouped_$leaf_count]
          set net [odb::dbNet_create $block clknet_regrouped_$leaf_count]
          $net setSigType CLOCK
          [$driver findITerm Y] connect $net
        }
        set input A
        set output Y
      } else {
        # the gate itself serves its first leaf, copies serve the others
        set count [dict get $gate_uses $gate]
        dict set gate_uses $gate [expr {$count + 1}]
        if {$count == 0} {
          set driver $gate
          $gate swapMaster $gate_master
        } else {
          set driver [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$count"]
          foreach pin {ENA SE} {
            [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf$count"]
          $net setSigType CLOCK
          [$driver findITerm GCLK] connect $net
        }
        [[$driver findITerm GCLK] getNet] setSigType CLOCK
        set input CLK
        set output GCLK
      }
      [$driver findITerm $input] disconnect
      [$driver findITerm $input] connect $parent
      $driver setLocation {*}[leaf_centre $group]
      $driver setPlacementStatus PLACED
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
  foreach driver $spare {
    set net [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
# gated registers left on a net that was not built again, each group behind a copy of its gate beside it
set stray [dict create]
dict for {iterm gate} $gate_of {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]
    || [[$driver findITerm ENA] getNet] ne [[$gate findITerm ENA] getNet]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend stray [list [$iterm getNet] $gate] [list $iterm $x $y]
  }
}
dict for {key items} $stray {
  lassign $key parent gate
  foreach group [split_group $items $leaf_size] {
    set count [dict get $gate_uses $gate]
    dict set gate_uses $gate [expr {$count + 1}]
    if {$count == 0} {
      set driver $gate
      $gate swapMaster $gate_master
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$count"]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf$count"]
      [$driver findITerm GCLK] connect $net
    }
    [[$driver findITerm GCLK] getNet] setSigType CLOCK
    [$driver findITerm CLK] disconnect
    [$driver findITerm CLK] connect $parent
    $driver setLocation {*}[leaf_centre $group]
    $driver setPlacementStatus PLACED
    set net [[$driver findITerm GCLK] getNet]
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
  }
}
puts "gated registers outside the rebuilt leaves: [llength [concat {*}[dict values $stray]]] in [dict size $stray] groups"

set unused 0
dict for {gate count} $gate_uses {
  if {!$count} {
    incr unused
  }
}
if {$unused} {
  error "$unused clock gates have no registers left after the tree"
}
puts "leaves built again below $regrouped nets: $leaf_count leaves,\
  [expr {[tcl::mathop::+ {*}[dict values $gate_uses]]}] of them gates or copies of the [dict size $gate_uses] gates"
# the builder's buffers over the partitions go to the nearer strip, as repair's do, rather than sideways into a
# channel, from where their wires would cross a partition
snap_off_partitions

# trunks
# The builder balances the taps from the port by an H-tree whose branch points and delay buffers land over the
# partitions, and once they are moved off, their wires run hundreds of microns (t-place-9: two neighbouring taps
# of the west strip 285 ps apart). The builder's cells above the taps are replaced by the trunks below.
proc remove_root {clock} {
  set root_nets {}
  set root_cells {}
  set taps {}
  set queue [list [[$::block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lappend root_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(apb_)?tap_} [$inst getName]]} {
        lappend taps $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend root_cells $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend root_cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        error "$clock reaches [$inst getName] ahead of the taps"
      }
    }
  }
  foreach tap $taps {
    [$tap findITerm A] disconnect
  }
  foreach inst $root_cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $root_nets 1 end] {
    odb::dbNet_destroy $net
  }
  puts "$clock root tree removed: [llength $root_cells] cells above [llength $taps] taps"
  return $taps
}

set taps [remove_root core_clk]
set apb_taps [remove_root apb_clk]

# The partitions' ideal latency in the SDC would hide their pins' propagated arrival, and reading the SDC again
# does not remove it.
read_clocked_sdc
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == thp_partition"] -filter "name == core_clk"]
estimate_parasitics -placement

# Trunk buffers are BUFx12f: against BUFx16f and BUFx24 every 70 to 160 um, the trunk to the partition pins was
# fastest with BUFx12f every 130 um (270 ps at SS against 278 to 311 ps, placement estimates).
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
proc clock_buffer {name x y input {master ""}} {
  set inst [odb::dbInst_create $::block [expr {$master eq "" ? $::trunk_master : $master}] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# a delay of count stages at one place: small buffers, and a trunk buffer last to drive the wire beyond
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
proc delay_chain {prefix input x y count} {
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [clock_buffer ${prefix}_$index $x $y $net [expr {$index < $count ? $::delay_master : ""}]]
  }
  return $net
}

set partition_outlines {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend partition_outlines [lmap value $outline {ord::dbu_to_microns $value}]
  }
}

proc over_partition {x y} {
  foreach box $::partition_outlines {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 1.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# count buffers spread evenly along a path of corner points, the last at its end
# A buffer that would stand over a partition moves on along the path to the partition's far edge, because only M7
# crosses a partition and no cell can sit there.
proc clock_chain {prefix input path count} {
  set length [path_length $path]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / double($count)}]
    lassign [path_point $path $distance] x y
    while {[over_partition $x $y] && $distance < $length} {
      set distance [expr {min($length, $distance + 1.0)}]
      lassign [path_point $path $distance] x y
    }
    set net [clock_buffer ${prefix}_$index $x $y $net]
  }
  return $net
}

set trunk_step 130.0
proc trunk_run {prefix input path} {
  clock_chain $prefix $input $path [expr {max(1, int(ceil([path_length $path] / $::trunk_step)))}]
}

# a balanced tree along the spine over a sorted list of columns {x pins}, from a node at x
# Each node drives two runs of the same length, and the last buffer of a run to a single column drives its pins.
# The nodes are kept with their depth.
set tree_nodes {}
proc spine_tree {prefix input x columns {depth 0}} {
  if {$depth == 0} {
    lappend ::tree_nodes [list $input $x 0]
  }
  set half [expr {[llength $columns] / 2}]
  foreach group [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
    set xs [lmap column $group {lindex $column 0}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set net [trunk_run ${prefix}$side $input [list [list $x $::spine_y] [list $centre $::spine_y]]]
    lappend ::tree_nodes [list $net $centre [expr {$depth + 1}]]
    if {[llength $group] == 1} {
      foreach iterm [lindex $group 0 1] {
        $iterm connect $net
      }
    } else {
      spine_tree ${prefix}$side $net $centre $group [expr {$depth + 1}]
    }
  }
}

# core_clk trunk
# A root buffer at the clock pin drives a run along the south strip and up the channel at the centre of the spine
# to a hub there. From the hub an H runs along the spine: two branches to the middle of each half, and from each of
# those two to the column centres, where the last buffer drives the clock pins of the column's north and south
# partitions, 6 um away. Every partition pin therefore sits behind the same buffers and the same lengths of wire,
# with a buffer at most 130 um from the next. Each node drives two runs of the same length, or the two pins.
set columns [dict create]
set pin_ys {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [format %.3f [ord::dbu_to_microns $x]] $iterm
  lappend pin_ys [ord::dbu_to_microns $y]
}
set columns [lsort -real -index 0 [lmap {x pins} $columns {list $x $pins}]]
set spine_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set hub_x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2.0}]
set south_y [expr {[tcl::mathfunc::min {*}[lmap box $partition_outlines {lindex $box 1}]] / 2.0}]

proc port_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set port_net [[$block findBTerm core_clk] getNet]
set root [clock_buffer trunk_root [port_x core_clk] 1.5 $port_net]
set hub [trunk_run trunk_hub $root [list [list [port_x core_clk] $south_y] [list $hub_x $south_y] \
  [list $hub_x $spine_y]]]
spine_tree trunk_ $hub $hub_x $columns
puts [format "core_clk trunk: hub at %.1f %.1f um, %d columns" $hub_x $spine_y [llength $columns]]

# tap network
# The taps of the top's own registers hang on one more buffer at every node of that tree, the hub, the two
# midpoints and the four column ends, so that all pins still see the same loads. Each tap is fed from a node by a
# wire along the spine and then straight to the tap, across a partition on M7 where the tap lies in the north or
# south strip.
set tap_nodes {}
foreach node $tree_nodes {
  lassign $node net x depth
  set name tapnet_[llength $tap_nodes]
  lappend tap_nodes [list [clock_buffer $name $x $spine_y $net] $x $spine_y $depth $name]
}

proc clock_nodes {pattern} {
  set nodes {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend nodes [list [[$inst findITerm Y] getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $nodes
}

proc feed_path {tap node} {
  lassign [$tap getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  lassign $node net node_x node_y
  return [list [list $node_x $node_y] [list $x $node_y] [list $x $y]]
}

# the buffers between a tap and its node: one at the node, one every 130 um where cells can stand, and extra ones
# on request
# The buffer at the node keeps each feed's wire off the node's own net. Without it, a tap whose feed crosses a
# partition got no buffer, and the node at column 0's end drove the 250 um wires of six north strip taps and
# twelve other feeds at once (t-place-21: 19 loads, the taps' inputs at 412 to 420 ps, their registers at up to
# 515 ps against a target of 440).
proc feed_tap {tap node extra} {
  foreach inst [$::block getInsts] {
    if {[string match "[$tap getName]_feed_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  [$tap findITerm A] disconnect
  lassign $node net x y
  set net [delay_chain "[$tap getName]_feed_extra" $net $x $y [expr {$extra + 1}]]
  set path [feed_path $tap $node]
  set length [path_length $path]
  set count 0
  for {set distance $::trunk_step} {$distance < $length - 10.0} {set distance [expr {$distance + $::trunk_step}]} {
    incr count [expr {![over_partition {*}[path_point $path $distance]]}]
  }
  set path [lreplace $path end end [path_point $path [expr {$length * $count / ($count + 1.0)}]]]
  [$tap findITerm A] connect [clock_chain "[$tap getName]_feed" $net $path $count]
}

# register arrivals at SS
proc arrivals_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  set value {}
  dict for {clock by_corner} $times {
    if {[dict exists $by_corner $corner]} {
      dict set value $clock [sta::time_sta_ui [dict get $by_corner $corner]]
    }
  }
  return $value
}

proc slow_arrival {pin clock} {
  set times [arrivals_ps $pin slow]
  return [expr {[dict exists $times $clock] ? [dict get $times $clock] : ""}]
}

# the tap above a register's clock pin, through the builder's buffers and the clock gates
proc tap_of {iterm} {
  while {$iterm ne ""} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [regexp {^(apb_)?tap_[a-z]+_[0-9]+$} [$driver getName]]} {
      return $driver
    }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
  }
  return ""
}

proc tap_means {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set by_tap [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      continue
    }
    set time [slow_arrival $pin $clock]
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$time ne "" && $tap ne ""} {
      dict lappend by_tap [$tap getName] $time
    }
  }
  set means [dict create]
  dict for {name times} $by_tap {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc pin_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lmap iterm $::partition_pins {slow_arrival [get_pins "[[$iterm getInst] getName]/core_clk"] core_clk}
}

proc spread {values} {
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The taps of a node whose needs lie within two stages of each other share a run of buffers at the node, as many as
# the earliest of them needs. What each tap still lacks is made up by buffers of its own at the start of its feed.
set stage_ps 15.0
set offsets 0
proc balance_taps {clock target} {
  set means [tap_means $clock]
  set by_node [dict create]
  dict for {name feed} $::feeds {
    if {[dict exists $means $name]} {
      dict lappend by_node [lindex $feed 0] [list $name [expr {$target - [dict get $means $name]}]]
    }
  }
  dict for {node needs} $by_node {
    lassign $node net x y
    set group {}
    foreach need [concat [lsort -real -index 1 $needs] {{"" 1e9}}] {
      if {[llength $group] && [lindex $need 1] - [lindex $group 0 1] > 2 * $::stage_ps} {
        set count [expr {int(floor([lindex $group 0 1] / $::stage_ps))}]
        if {$count > 0} {
          set offset [delay_chain offset_$::offsets $net $x $y $count]
          incr ::offsets
          foreach member $group {
            set name [lindex $member 0]
            dict set ::feeds $name [list [list $offset $x $y] 0]
            feed_tap [$::block findInst $name] [list $offset $x $y] 0
          }
        }
        set group {}
      }
      lappend group $need
    }
  }
  foreach round {1 2} {
    set before [tap_means $clock]
    dict for {name feed} $::feeds {
      if {![dict exists $before $name]} {
        continue
      }
      lassign $feed node extra
      set more [expr {int(round(($target - [dict get $before $name]) / $::stage_ps))}]
      if {$more > 0} {
        dict set ::feeds $name [list $node [expr {$extra + $more}]]
        feed_tap [$::block findInst $name] $node [expr {$extra + $more}]
      }
    }
  }
  set after [tap_means $clock]
  puts [format "%s taps: %s before, %s after, target %.1f ps" $clock [spread [dict values $means]] \
    [spread [dict values $after]] $target]
}

# core_clk taps to the partitions' registers
# The taps are balanced to the mean arrival of the partitions' registers: their pins' mean arrival plus the
# registers' mean lead behind the pin at SS, which the partition's slow view session writes
# (thp_partition_clock.txt). With the gates in front of subtrees of their own, the taps behind them could not come
# that early, and balanced to that lead the top's registers spread over 265 ps (t-cts-7); with the gates as
# leaves they can.
# Each tap takes the column end nearest to it. A tap whose registers come later than the target then moves to the
# nearest node of a shallower depth at which they come nearest to the target without passing it by more than
# 10 ps, or else to the node at which they come earliest. The arrival there is predicted from its registers' mean
# arrival at the column end, less that node's arrival and 0.4 ps for each um of its path. A tap that comes later
# after the move than before goes back.
set file [open $::env(PARTITION_VIEWS)/thp_partition_clock.txt]
set partition_lead_ps [string trim [read $file]]
close $file
puts "partition registers behind their clock pin: $partition_lead_ps ps"
set feed_ps_per_um 0.4
set feeds [dict create]
proc nearest_node {tap depth} {
  lassign [$tap getLocation] x y
  set x [ord::dbu_to_microns $x]
  set nodes [lmap node $::tap_nodes {expr {[lindex $node 3] == $depth ? $node : [continue]}}]
  return [lindex [lsort -real -index 1 [lmap node $nodes {list $node [expr {abs([lindex $node 1] - $x)}]}]] 0 0]
}
set deepest [tcl::mathfunc::max {*}[lmap node $tap_nodes {lindex $node 3}]]
foreach tap $taps {
  set node [nearest_node $tap $deepest]
  dict set feeds [$tap getName] [list $node 0]
  feed_tap $tap $node 0
}
set pins [pin_arrivals]
set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $partition_lead_ps}]
puts "partition clock pins: [spread $pins]"

set means [tap_means core_clk]
set node_times [dict create]
foreach node $tap_nodes {
  dict set node_times [lindex $node 4] [slow_arrival [get_pins [lindex $node 4]/Y] core_clk]
}
proc predicted {tap node own} {
  expr {[dict get $::node_times [lindex $node 4]] + $::feed_ps_per_um * [path_length [feed_path $tap $node]] + $own}
}
set moved_taps [dict create]
dict for {name feed} $feeds {
  if {[dict get $means $name] <= $target + 10.0} {
    continue
  }
  set tap [$block findInst $name]
  set node [lindex $feed 0]
  set own [expr {[dict get $means $name] - [predicted $tap $node 0.0]}]
  set best ""
  set earliest ""
  for {set depth 0} {$depth < $deepest} {incr depth} {
    set choice [nearest_node $tap $depth]
    set time [predicted $tap $choice $own]
    if {$time <= $target + 10.0} {
      set best $choice
    }
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list $choice $time]
    }
  }
  if {$best eq ""} {
    lassign $earliest best time
    if {$time >= [dict get $means $name] - 5.0} {
      continue
    }
  }
  dict set moved_taps $name $node
  dict set feeds $name [list $best 0]
  feed_tap $tap $best 0
}
set after_move [tap_means core_clk]
dict for {name node} $moved_taps {
  if {[dict get $after_move $name] > [dict get $means $name]} {
    puts [format "%s back to its column end: %.1f ps after the move, %.1f before" $name \
      [dict get $after_move $name] [dict get $means $name]]
    dict set feeds $name [list $node 0]
    feed_tap [$block findInst $name] $node 0
  }
}
balance_taps core_clk $target

# apb_clk trunk
# A root buffer at the APB clock pin drives a run along the south strip towards the tap farthest from the pin,
# the APB reset synchronizer at the centre of the spine in t-route-4. Each tap takes the run's buffer nearest to
# it and is brought to the latest tap's arrival as above.
set apb_x [port_x apb_clk]
set apb_root [clock_buffer apb_root $apb_x 1.5 [[$block findBTerm apb_clk] getNet]]
set far [lindex [lsort -real -decreasing -index 1 [lmap tap $apb_taps {
  lassign [$tap getLocation] x y
  list $tap [expr {abs([ord::dbu_to_microns $x] - $apb_x) + [ord::dbu_to_microns $y]}]
}]] 0 0]
lassign [lmap value [$far getLocation] {ord::dbu_to_microns $value}] far_x far_y
trunk_run apb_trunk $apb_root [list [list $apb_x $south_y] [list $far_x $south_y] [list $far_x $far_y]]
set nodes [concat [list [list $apb_root $apb_x 1.5]] [clock_nodes apb_trunk_*]]
foreach tap $apb_taps {
  lassign [lmap value [$tap getLocation] {ord::dbu_to_microns $value}] x y
  set node [lindex [lsort -real -index 1 [lmap node $nodes {
    list $node [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
  }]] 0 0]
  dict set feeds [$tap getName] [list $node 0]
  feed_tap $tap $node 0
}
balance_taps apb_clk [tcl::mathfunc::max {*}[dict values [tap_means apb_clk]]]

snap_off_partitions
detailed_placement
detour_clock_nets $tree_buffer
detailed_placement
estimate_parasitics -placement
puts "trunk buffers: [llength [clock_nodes trunk_*]] to the partition pins, [llength [clock_nodes tapnet_*]] in the tap\
  network, [llength [clock_nodes apb_*]] on apb_clk, [llength [clock_nodes offset_*]] shared by a node's taps and\
  [llength [clock_nodes *_feed_*]] in the taps' own feeds"
puts "partition clock pins: [spread [pin_arrivals]]"
puts "core_clk taps: [spread [dict values [tap_means core_clk]]]"
puts "apb_clk taps: [spread [dict values [tap_means apb_clk]]]"

# port budgets from the built tree
read_clocked_sdc
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == thp_partition"] -filter "name == core_clk"]
estimate_parasitics -placement

proc report_tree {title} {
  foreach corner $::corners {
    sta::worst_slack_cmd max
    set leaves [dict create core_clk {} apb_clk {}]
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      dict for {clock time} [arrivals_ps $pin $corner] {
        dict lappend leaves $clock $time
      }
    }
    dict for {clock times} $leaves {
      if {![llength $times]} {
        continue
      }
      set line [format "%s %s %s: registers %d, insertion %.1f to %.1f ps, mean %.1f" $title $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      puts $line
      puts $::tree_report $line
    }
    set pins {}
    foreach iterm $::partition_pins {
      set times [arrivals_ps [get_pins "[[$iterm getInst] getName]/core_clk"] $corner]
      lappend pins [format %.1f [expr {[dict exists $times core_clk] ? [dict get $times core_clk] : -1}]]
    }
    set line "$title $corner: partition clock pins [join $pins " "] ps"
    puts $line
    puts $::tree_report $line
  }
}

set tree_report [open $build/7_cts.tree w]
report_tree built
report_slack built $tree_report

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 10
snap_off_partitions
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree repaired
report_slack repaired $tree_report
close $tree_report

write_stage 7_cts
