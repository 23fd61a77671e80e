source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/legalize.tcl
source flow/palawan_thp/electrical.tcl
# the first round repairs the detailed route and routes every wire again (eco_route.tcl); the second round
# (eco2.tcl) repairs what that route left, with smaller margins, and routes only the changed nets
if {![info exists eco_from]} {
  set eco_from 9_droute
  set eco_name 9_eco
  set eco_slew_margin 10
  set eco_setup_margin 15
  set eco_hold_margin 5
}
if {![info exists eco_taps]} {
  set eco_taps 1
}
read_clocked_stage $eco_from

# The routed parasitics come from the SPEF that the routed stage's report wrote in a session of its own, because
# extraction here would drop the router's patch shapes from the database. Placement estimates go first, so that
# only the nets that the repairs change fall back to an estimate.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$eco_from.[join $corners _].spef
}
read_clocked_sdc

set slack_report [open $build/$eco_name.slack w]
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

# a netlist patch on the routed layout (eco3.tcl), whose new and changed nets then take estimates
if {[info exists eco_patch]} {
  source $eco_patch
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/$eco_from.[join $corners _].spef
  }
  read_clocked_sdc
}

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

# clock taps balanced again on the routed parasitics
# The tree balances its taps on placement estimates, and the routed clock wires differ from those net by net: at
# the taps' inputs from -9 to +71 ps (t-eco-9's extraction against its own estimates), which left the north
# strip's registers at 360 to 404 ps against 426 to 460 estimated. No one wire resistance and capacitance
# reproduces that (at M6's figures the error ran from -55 to +29 ps). Each tap whose registers' mean routed arrival
# comes earlier than its target by more than half a stage therefore gets delay buffers in front of its input, at
# its own place, so that only short wires are new. The targets are the tree's:
# for core_clk the partitions' mean pin arrival plus their registers' lead behind the pin, for apb_clk the latest
# tap. A tap later than its target is reported only.
proc routed_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {[dict exists $times $clock slow]} {
    return [sta::time_sta_ui [dict get $times $clock slow]]
  }
  return ""
}
proc tap_above {iterm} {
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
proc routed_tap_means {clock} {
  sta::worst_slack_cmd max
  set by_tap [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      continue
    }
    set time [routed_arrival $pin $clock]
    set tap [tap_above [sta::sta_to_db_pin $pin]]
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
proc tap_spread {means} {
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]
}
set file [open $::env(PARTITION_VIEWS)/thp_partition_clock.txt]
set partition_lead_ps [string trim [read $file]]
close $file
sta::worst_slack_cmd max
set pins [lmap inst [$block getInsts] {
  expr {[$inst isBlock] ? [routed_arrival [get_pins [$inst getName]/core_clk] core_clk] : [continue]}
}]
set targets [dict create core_clk [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $partition_lead_ps}]]
dict set targets apb_clk [tcl::mathfunc::max {*}[dict values [routed_tap_means apb_clk]]]
puts [format "eco: partition clock pins %.1f to %.1f ps routed" [tcl::mathfunc::min {*}$pins] \
  [tcl::mathfunc::max {*}$pins]]
# A tap that comes late loses the builder's first buffer below it, where the tap drives that buffer alone: the
# tap then drives the buffer's loads on a net of its own, one stage earlier. In t-eco-10 column 0's largest north
# strip tap came 63 ps after its target behind such a buffer, which drove seven clock gate copies, and set the
# skew across both levels (100.6 ps at SS).
proc bypass_first_buffer {name} {
  set block [ord::get_db_block]
  set tap [$block findInst $name]
  set tap_net [[$tap findITerm Y] getNet]
  set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  set buffer_net [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$buffer_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set net [odb::dbNet_create $block eco_tapfast_$name]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm Y] disconnect
  [$tap findITerm Y] connect $net
  set removed [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  odb::dbNet_destroy $tap_net
  return ", $removed taken out"
}

# One round only: a net that insert_buffer changes loses its extracted parasitics to an estimate, so a second
# reading would measure the estimate again. 15 ps is a BUFx2 stage at SS with its next stage beside it. The late
# taps are changed first, in the database alone, and the parasitics are then estimated and read again, since the
# estimator holds no state for nets made outside it (EST-0104).
set tap_stage_ps 15.0
set tap_buffers 0
set tap_means [dict create]
dict for {clock target} $targets {
  dict set tap_means $clock [routed_tap_means $clock]
  puts [format "eco: %s taps %s routed, target %.1f ps" $clock [tap_spread [dict get $tap_means $clock]] $target]
}
# a round with eco_taps 0 measures the taps and leaves them
set bypassed 0
dict for {clock target} [expr {$eco_taps ? $targets : {}}] {
  dict for {name mean} [dict get $tap_means $clock] {
    if {$mean > $target + $tap_stage_ps} {
      set removed [bypass_first_buffer $name]
      incr bypassed [expr {$removed ne ""}]
      puts [format "eco: %s %.1f ps routed, later than its target%s" $name $mean $removed]
    }
  }
}
if {$bypassed} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/$eco_from.[join $corners _].spef
  }
  read_clocked_sdc
}
dict for {clock target} [expr {$eco_taps ? $targets : {}}] {
  dict for {name mean} [dict get $tap_means $clock] {
    set count [expr {int(round(($target - $mean) / $tap_stage_ps))}]
    if {$count <= 0} {
      continue
    }
    set tap [$block findInst $name]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_tapdelay \
        -net_name eco_tapnet]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr tap_buffers
    }
    puts [format "eco: %s %.1f ps routed, %d delay buffers" $name $mean $count]
  }
}
puts "eco: $tap_buffers delay buffers in front of taps"

# slew and capacitance in every mode
# The margins leave room for the new route, which lays the repaired nets afresh. With 20% here and 10 ps of hold
# margin the ECO made 841 new or resized cells against 636, and its route stalled at about 1,490 violations, mostly
# shorts on M2 and M3 (t-eco-3); with 10% and 5 ps it ended with 14 (t-eco-2).
set selects [mode_selects]
if {[llength $selects]} {
  unset_case_analysis $selects
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
read_clocked_sdc

# setup at SS in both at-speed modes, with a margin for the nets that fall back to an estimate
# The estimate reads the routed top about twice as slow as its extraction (TNS -115.7 ns against -53.0 ns on
# t-route-4), so this session's own figures after the repair are pessimistic.
# Buffer removal is left out. It joins two routed nets, and the incremental global route then stops on the
# joined net with GRT-0703, since the guides that the detailed route saved do not reach the pin positions that
# it expects (t-eco-1, and removing input94 alone in a scratch session).
foreach sdc {constraints/palawan_thp.func.sdc constraints/palawan_thp.mbist.sdc} {
  read_clocked_sdc $sdc
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}
read_clocked_sdc

# hold at FF
repair_hold $eco_hold_margin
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
set file [open $build/$eco_name.changed w]
puts $file [dict size $moved]
close $file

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

global_route -end_incremental -congestion_report_file $build/$eco_name.congestion.rpt
check_placement -verbose
close $slack_report

# The detailed route runs in a session of its own (flow/palawan_thp/eco_route.tcl). With the routed parasitics
# still loaded the stage peaked at 26.2 GB (t-eco-2); alone the router still reaches 22.9 GB (t-eco-4).
write_stage ${eco_name}_repair
