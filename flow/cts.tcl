source flow/load.tcl
source flow/clocked.tcl
read_stage 6_repair

# tree settings, which a level's hook may change
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_options {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels}
set early_masters {fakeram_*}
set early_lead_ps 40.0
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}

# early sinks leave the clock before the tree
# The builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops. Their clock
# pins are hung on the register tree afterwards instead, on a branch that arrives a set time before the leaves.
set block [ord::get_db_block]
set early_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pattern $early_masters {
    if {![string match $pattern [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK core_clk}} {
        if {[$iterm getNet] ne "NULL"} {
          lappend early_pins [list $iterm [$iterm getNet]]
          $iterm disconnect
        }
      }
    }
  }
}
puts "early sinks taken off: [llength $early_pins]"

# register tree, with the steps that a level's hook may add before and after it
if {[info procs before_tree] ne ""} {
  before_tree
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] {*}$tree_options
if {[info procs after_tree] ne ""} {
  after_tree
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early branch for each early sink
# The branch is the tree net nearest to the pin whose driver switches at least the lead plus the wire ahead of
# the mean register arrival.
set slow [lindex $corners 0]
proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  set value {}
  dict for {clock by_corner} $times {
    if {[dict exists $by_corner $corner]} {
      lappend value [sta::time_sta_ui [dict get $by_corner $corner]]
    }
  }
  return [expr {[llength $value] ? [tcl::mathfunc::max {*}$value] : ""}]
}

proc register_arrivals {corner} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [arrival_ps $pin $corner]
    if {$time ne ""} {
      lappend values $time
    }
  }
  return $values
}

set leaves [register_arrivals $slow]
set mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
set target [expr {$mean - $early_lead_ps}]
puts [format "register arrival at %s: mean %.1f ps, min %.1f, max %.1f; early target %.1f" $slow $mean \
  [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] $target]

# Candidates are the buffer inputs of the free tree, reached from the root through buffers only and never
# behind a gate. Each early sink gets a buffer of its own beside its pin, fed from the candidate's net, so that
# the sink's load stays off the branch.
set taps {}
set roots [lsort -unique [lmap early $early_pins {lindex $early 1}]]
set visited {}
while {[llength $roots]} {
  set net [lindex $roots 0]
  set roots [lrange $roots 1 end]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set time [arrival_ps [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $slow]
      lassign [$iterm getAvgXY] found x y
      if {$time ne ""} {
        lappend taps [list $net $time $x $y]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [$output getNet]
        }
      }
    }
  }
}
puts "free tree taps: [llength $taps]"

# the sink's own buffer about 20 ps, and its input wire about 2 ps for every 10 um
proc best_tap {px py target} {
  set best ""
  set best_cost 1e12
  foreach tap $::taps {
    lassign $tap net time x y
    set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
    set arrival [expr {$time + 20.0 + $distance / 5.0}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set master [[ord::get_db] findMaster $tree_buffer]
set index 0
set early_buffers {}
foreach early $early_pins {
  lassign $early iterm old

  # an early sink that the level's hook has already hung on the tree keeps its place
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found px py
  set best [best_tap $px $py $target]
  set buffer [odb::dbInst_create $block $master early_clkbuf_$index]
  set net [odb::dbNet_create $block early_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 2.0]
  set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? $px - $step : $px + $step}]
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  lappend early_buffers [list $buffer $iterm]
  incr index
}
detailed_placement
estimate_parasitics -placement

# A sink off its target tries a tap that is off the other way by the difference. Each keeps the tap that came
# closest, since the estimates above ignore the load that a long wire puts on its branch.
set best_taps {}
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  set moved 0
  foreach item $early_buffers {
    lassign $item buffer iterm
    set input [$buffer findITerm A]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [arrival_ps [get_pins $name] $slow]
    set error [expr {abs($time - $target)}]
    puts [format "round %d: %s at %.1f ps from %s" $round $name $time [[$input getNet] getName]]
    if {![dict exists $best_taps $buffer] || $error < [lindex [dict get $best_taps $buffer] 1]} {
      dict set best_taps $buffer [list [$input getNet] $error]
    }
    if {$error > 12.0 && $round < 3} {
      lassign [$input getAvgXY] found px py
      set tap [best_tap $px $py [expr {2 * $target - $time}]]
      if {$tap ne [$input getNet]} {
        $input disconnect
        $input connect $tap
        incr moved
      }
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
dict for {buffer best} $best_taps {
  set input [$buffer findITerm A]
  if {[lindex $best 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $best 0]
  }
}
estimate_parasitics -placement

# port budgets from the built tree
read_clocked_sdc
estimate_parasitics -placement

proc report_tree {title} {
  foreach corner $::corners {
    set leaves [register_arrivals $corner]
    set early {}
    foreach item $::early_pins {
      set iterm [lindex $item 0]
      set time [arrival_ps [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
      if {$time ne ""} {
        lappend early $time
      }
    }
    set line [format "%s %s: registers %d, insertion %.1f to %.1f ps, skew %.1f" $title $corner [llength $leaves] \
      [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] \
      [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]]
    if {[llength $early]} {
      append line [format ", early sinks %d at %.1f to %.1f ps" [llength $early] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    puts $line
    puts $::tree_report $line
  }
}

set tree_report [open $build/7_cts.tree w]
report_tree built
report_slack built $tree_report

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 10
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree repaired
report_slack repaired $tree_report
close $tree_report

write_stage 7_cts
