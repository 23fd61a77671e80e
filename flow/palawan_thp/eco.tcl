source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/legalize.tcl
source flow/palawan_thp/electrical.tcl
read_clocked_stage 9_droute

# The routed parasitics come from the SPEF that the report of 9_droute wrote in a session of its own, because
# extraction here would drop the router's patch shapes from the database. Placement estimates go first, so that
# only the nets that the repairs change fall back to an estimate.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/9_droute.[join $corners _].spef
}
read_clocked_sdc

set slack_report [open $build/9_eco.slack w]
report_slack routed $slack_report
report_electrical routed $slack_report

# layout as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  dict set routed [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

# register clock pins with slow edges
# Sign-off holds register clock pins to 60 ps at TT, which reads 2 to 4 ps higher at SS on the routed top. On a
# leaf net whose wire runs far to a few registers (east_peak_data[6] at 182 ps in t-route-4), those registers get
# a buffer of their own at their centroid, fed from the same net.
set clock_slew_limit 60
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
      lappend pins $pin
      lassign [$inst getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name eco_clkbuf -net_name eco_clknet]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  incr clock_buffers
  puts "clock slew: [$net getName], $count registers behind [get_full_name $buffer] at $location"
}
puts "eco: $clock_buffers clock buffers"

# slew and capacitance in every mode
# The margins leave room for the new route, which lays the repaired nets afresh. With 20% here and 10 ps of hold
# margin the ECO made 841 new or resized cells against 636, and its route stalled at about 1,490 violations, mostly
# shorts on M2 and M3 (t-eco-3); with 10% and 5 ps it ended with 14 (t-eco-2).
set selects [mode_selects]
if {[llength $selects]} {
  unset_case_analysis $selects
}
repair_design -slew_margin 10 -cap_margin 10
read_clocked_sdc

# setup at SS in both at-speed modes, with a margin for the nets that fall back to an estimate
# The estimate reads the routed top about twice as slow as its extraction (TNS -115.7 ns against -53.0 ns on
# t-route-4), so this session's own figures after the repair are pessimistic.
# Buffer removal is left out. It joins two routed nets, and the incremental global route then stops on the
# joined net with GRT-0703, since the guides that the detailed route saved do not reach the pin positions that
# it expects (t-eco-1, and removing input94 alone in a scratch session).
foreach sdc {constraints/palawan_thp.func.sdc constraints/palawan_thp.mbist.sdc} {
  read_clocked_sdc $sdc
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
}
read_clocked_sdc

# hold at FF
repair_hold 5
report_slack repaired $slack_report
report_electrical repaired $slack_report

# Only new and resized cells may move, because every other cell keeps its routed wires. New cells over a
# partition go to the strip beside it first.
set moved [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  if {![dict exists $routed $name] || $footprint ne [lindex [dict get $routed $name] 0]} {
    dict set moved $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
snap_off_partitions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
close_channels
puts "eco: [dict size $moved] new or resized cells"

# wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set inst [$iterm getInst]
    set changed [expr {[dict exists $moved [$inst getName]]
      || [lrange [dict get $routed [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]}]
  }
  if {$changed} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $build/9_eco.congestion.rpt
check_placement -verbose
close $slack_report

# The detailed route runs in a session of its own (flow/palawan_thp/eco_route.tcl). With the routed parasitics
# still loaded the stage peaked at 26.2 GB (t-eco-2); alone the router still reaches 22.9 GB (t-eco-4).
write_stage 9_eco_repair
