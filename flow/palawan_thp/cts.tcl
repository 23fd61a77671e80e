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

# clock gate copies by region
# Below a gate whose registers spread along a strip the builder's subtree takes 300 to 440 ps, and it delays every
# other branch to match. Each gate is copied until every copy drives registers within 120 um of each other.
set gate_span [ord::microns_to_dbu 120.0]
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $::gate_span || [llength $sinks] < 16} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc place_at_centroid {inst sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks]
  place_at_centroid $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centroid $copy $group
    incr gate_copies
  }
  puts "[$gate getName]: [llength $sinks] registers, [llength $groups] gates"
}
snap_off_partitions
detailed_placement
puts "clock gate copies: $gate_copies"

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
  -apply_ndr none
set_propagated_clock [all_clocks]
# the builder's buffers over the partitions go to the nearer strip, as repair's do, rather than sideways into a
# channel, from where their wires would cross a partition
snap_off_partitions

# root trunk
# The builder balances the taps from the port by an H-tree whose branch points and delay buffers land over the
# partitions, and once they are moved off, their wires run hundreds of microns: in t-place-9 two neighbouring
# taps of the west strip stood 285 ps apart, and hold repair put chains of 20 buffers on the peak engine's
# paths. The builder's cells above the taps are replaced by a trunk along the south strip, the west and east
# strips, the centre channel, the spine and the north strip, with a buffer every 60 um, and each tap hangs on
# the nearest trunk buffer. apb_clk gets the same, with its own taps and a trunk through the south-west corner
# (t-route-1: its registers 225 to 426 ps at SS).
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

set port_net [[$block findBTerm core_clk] getNet]
set taps [remove_root core_clk]
set apb_taps [remove_root apb_clk]

proc partition_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_y [expr {([lindex [partition_box u_part5] 3] + [lindex [partition_box u_part1] 1]) / 2}]
set south_y [expr {[lindex [partition_box u_part4] 1] / 2}]
set north_y [expr {([lindex [partition_box u_part0] 3] + $die_height) / 2}]
set west_strip_x [expr {[lindex [partition_box u_part0] 0] / 2}]
set east_strip_x [expr {([lindex [partition_box u_part3] 2] + $die_width) / 2}]
set channel_x [expr {([lindex [partition_box u_part5] 2] + [lindex [partition_box u_part6] 0]) / 2}]
set west_channel_x [expr {([lindex [partition_box u_part4] 2] + [lindex [partition_box u_part5] 0]) / 2}]
set east_channel_x [expr {([lindex [partition_box u_part6] 2] + [lindex [partition_box u_part7] 0]) / 2}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set root_nodes [dict create core_clk {} apb_clk {}]
proc root_buffer {clock x y input} {
  set name [expr {$clock eq "core_clk" ? "root" : "apb_root"}]_[llength [dict get $::root_nodes $clock]]
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  dict lappend ::root_nodes $clock [list $net $x $y]
  return $net
}

proc root_run {clock input x0 y0 x1 y1} {
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 60.0)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [root_buffer $clock [expr {$x0 + ($x1 - $x0) * $index / double($count)}] \
      [expr {$y0 + ($y1 - $y0) * $index / double($count)}] $net]
  }
  return $net
}

set root [root_buffer core_clk $port_x 2.0 $port_net]
set south [root_buffer core_clk $channel_x $south_y $root]
set turn [root_run core_clk $south $channel_x $south_y $west_strip_x $south_y]
root_run core_clk $turn $west_strip_x $south_y $west_strip_x $spine_y
set turn [root_run core_clk $south $channel_x $south_y $east_strip_x $south_y]
root_run core_clk $turn $east_strip_x $south_y $east_strip_x [expr {$die_height - 100.0}]
set hub [root_run core_clk $south $channel_x $south_y $channel_x $spine_y]
root_run core_clk $hub $channel_x $spine_y $west_strip_x $spine_y
root_run core_clk $hub $channel_x $spine_y [expr {$east_strip_x - 20.0}] $spine_y
set north [root_run core_clk $hub $channel_x $spine_y $channel_x $north_y]
root_run core_clk $north $channel_x $north_y [expr {$west_channel_x + 40.0}] $north_y
root_run core_clk $north $channel_x $north_y [expr {$east_channel_x - 60.0}] $north_y

# apb_clk: the APB register file and the reserved-tone table lie in the south-west corner, its reset
# synchronizer at the centre of the spine
set apb_port_net [[$block findBTerm apb_clk] getNet]
set apb_port_box [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
set apb_port_x [ord::dbu_to_microns [expr {([$apb_port_box xMin] + [$apb_port_box xMax]) / 2}]]
set apb_root [root_buffer apb_clk $apb_port_x $south_y $apb_port_net]
set turn [root_run apb_clk $apb_root $apb_port_x $south_y $west_strip_x $south_y]
root_run apb_clk $turn $west_strip_x $south_y $west_strip_x [expr {$spine_y - 40.0}]
set turn [root_run apb_clk $apb_root $apb_port_x $south_y $channel_x $south_y]
root_run apb_clk $turn $channel_x $south_y $channel_x $spine_y
puts "root trunks: [llength [dict get $root_nodes core_clk]] and [llength [dict get $root_nodes apb_clk]] buffers"

foreach tap [concat $taps $apb_taps] {
  set clock [expr {[string match apb_* [$tap getName]] ? "apb_clk" : "core_clk"}]
  lassign [$tap getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set nearest [lindex [lsort -real -index 1 [lmap node [dict get $root_nodes $clock] {
    list [lindex $node 0] [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
  }]] 0]
  [$tap findITerm A] connect [lindex $nearest 0]
}

# partition trunk
# From the clock port up the channel between u_part5 and u_part6 to the spine, then an H along the spine, so that
# the four pin pairs (one north, one south partition each) sit at the same depth.
set pair_x {}
foreach iterm [lrange $partition_pins 0 3] {
  lassign [$iterm getAvgXY] found x y
  lappend pair_x [ord::dbu_to_microns $x]
}
lassign $pair_x x0 x1 x2 x3
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

set net [trunk_buffer trunk_port $port_x 2.0 $port_net]
set net [trunk_buffer trunk_channel_0 $channel_x 60.0 $net]
set net [trunk_buffer trunk_channel_1 $channel_x 130.0 $net]
set spine [trunk_buffer trunk_spine $channel_x $spine_y $net]
set net [trunk_buffer trunk_west_0 [expr {($channel_x + $west_x) / 2}] $spine_y $spine]
set west [trunk_buffer trunk_west_1 $west_x $spine_y $net]
set net [trunk_buffer trunk_east_0 [expr {($channel_x + $east_x) / 2}] $spine_y $spine]
set east [trunk_buffer trunk_east_1 $east_x $spine_y $net]
foreach column {0 1 2 3} x $pair_x input [list $west $west $east $east] {
  set net [trunk_buffer trunk_pair_$column $x $spine_y $input]
  foreach iterm [list [lindex $partition_pins $column] [lindex $partition_pins [expr {$column + 4}]]] {
    $iterm connect $net
  }
}
snap_off_partitions
detailed_placement
detour_clock_nets $tree_buffer
detailed_placement
estimate_parasitics -placement

# tap balance
# Each tap gets a chain of small buffers beside it until its registers' mean arrival at SS meets the latest
# tap's, or the partitions' pins plus their lead if that is later, since a partition's flops lie 250 to 350 ps
# behind its pin. The partition trunk gets the same chain at its root if it is early.
set partition_lead_ps 300.0
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set pad_ps 15.0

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

proc core_arrival {pin {clock core_clk}} {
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
    if {$driver eq "" || [regexp {^(apb_)?tap_} [$driver getName]]} {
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

proc tap_means {{clock core_clk}} {
  sta::worst_slack_cmd max
  set by_tap [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [core_arrival $pin $clock]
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

proc pin_mean {} {
  set pins [lmap iterm $::partition_pins {core_arrival [get_pins "[[$iterm getInst] getName]/core_clk"]}]
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
}

proc add_pads {iterm count} {
  set input [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "[[$iterm getInst] getName]_pad_$::pad_count"
    incr ::pad_count
    set inst [odb::dbInst_create $::block $::pad_master $name]
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input $net
  }
  $iterm connect $input
}

set pad_count 0
set means [tap_means]
set pins [pin_mean]
set target [expr {max([tcl::mathfunc::max {*}[dict values $means]], $pins + $partition_lead_ps)}]
puts [format "tap balance: taps %.1f to %.1f ps, partition pins %.1f ps, target %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $pins $target]
set trunk_input [[$block findInst trunk_port] findITerm A]
set pads [dict create]
dict for {name mean} $means {
  set count [expr {int(round(($target - $mean) / $pad_ps))}]
  dict set pads $name $count
  if {$count > 0} {
    add_pads [[$block findInst $name] findITerm A] $count
  }
}
set trunk_pads [expr {int(round(($target - $partition_lead_ps - $pins) / $pad_ps))}]
if {$trunk_pads > 0} {
  add_pads $trunk_input $trunk_pads
}
detailed_placement
estimate_parasitics -placement

# a second round with each tap's own delay a pad
set padded [tap_means]
dict for {name mean} $padded {
  set count [dict get $pads $name]
  set step [expr {$count > 0 ? ($mean - [dict get $means $name]) / $count : $pad_ps}]
  set more [expr {int(round(($target - $mean) / max($step, 5.0)))}]
  if {$more > 0} {
    add_pads [[$block findInst $name] findITerm A] $more
  }
}
set more [expr {int(round(($target - $partition_lead_ps - [pin_mean]) / $pad_ps))}]
if {$more > 0} {
  add_pads $trunk_input $more
}
detailed_placement
estimate_parasitics -placement
set balanced [tap_means]
puts [format "tap balance: %d pads, taps %.1f to %.1f ps, partition pins %.1f ps" $pad_count \
  [tcl::mathfunc::min {*}[dict values $balanced]] [tcl::mathfunc::max {*}[dict values $balanced]] [pin_mean]]

# apb_clk's taps to its latest one
set means [tap_means apb_clk]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pads [dict create]
dict for {name mean} $means {
  set count [expr {int(round(($target - $mean) / $pad_ps))}]
  dict set pads $name $count
  if {$count > 0} {
    add_pads [[$block findInst $name] findITerm A] $count
  }
}
detailed_placement
estimate_parasitics -placement
set padded [tap_means apb_clk]
dict for {name mean} $padded {
  set count [dict get $pads $name]
  set step [expr {$count > 0 ? ($mean - [dict get $means $name]) / $count : $pad_ps}]
  set more [expr {int(round(($target - $mean) / max($step, 5.0)))}]
  if {$more > 0} {
    add_pads [[$block findInst $name] findITerm A] $more
  }
}
detailed_placement
estimate_parasitics -placement
set balanced [tap_means apb_clk]
puts [format "apb_clk tap balance: taps %.1f to %.1f ps before, %.1f to %.1f ps after" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  [tcl::mathfunc::min {*}[dict values $balanced]] [tcl::mathfunc::max {*}[dict values $balanced]]]

# port budgets from the built tree
# The SDC's ideal latency on the partitions' clock pins would override their propagated arrival, and reading the
# SDC again does not remove it.
read_clocked_sdc
unset_clock_latency [get_pins u_part*/core_clk]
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
