source flow/load.tcl
source flow/clocked.tcl
read_clocked_stage 9_droute

# The routed parasitics come from the SPEF that the report of 9_droute wrote in a session of its own.
# Extraction here would order every wire and drop the router's 88,592 patch shapes, which the detailed route
# then sees as about 900,000 violations. Placement estimates go first, so that only the nets that the
# repairs change fall back to an estimate.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/9_droute.[join $corners _].spef
}
read_clocked_sdc
set slack_report [open $build/9_eco.slack w]
report_slack routed $slack_report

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

# slew and capacitance
# The functional and memory-test SDCs both hold the BIST select constant, which hides its 106 loads from
# repair, so the selects and test ports are freed for this step.
read_clocked_sdc constraints/thp_partition.mbist.sdc
foreach group [list [get_ports {test_mode scan_en bist_active}] [get_pins {bist_active_q*/QN}]] {
  unset_case_analysis $group
}

# test enable at the clock gate copies
# test_mode reaches every copy of every clock gate. Repair sizes its buffers on placement estimates, and the
# routed wires to the far gates reach up to 0.39 ns at SS, so the far pins of each such net get a buffer of their
# own at their centroid. This runs ahead of repair, which estimates every wire again from placement.
set enable_slew_limit 280
set enable_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] {
  if {[get_property $pin slew_max] > $enable_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend enable_pins [[$iterm getNet] getName] $pin
  }
}
dict for {net pins} $enable_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name eco_enablebuf -net_name eco_enablenet]
  puts "test enable slew: $net, $count pins behind [get_full_name $buffer] at $location"
}
repair_design
read_clocked_sdc

# clock pin slew
# A few leaf nets reach registers far from their driver. Their far registers get a buffer of their own at
# their centroid. The typical corner's 60 ps reads about 63 ps at SS here, and the host word registers just
# under that are left alone, because a buffer would push them past the port skew limit.
set clock_slew_limit 63
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
      lappend pins $pin
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  if {[llength $pins]} {
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_clkbuf -net_name eco_clknet]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    puts "clock slew: [$net getName], $count pins behind [get_full_name $buffer] at $location"
  }
}

# port register skew
# One of the two branches under the output head register's clock gate reaches its 127 registers about 75 ps
# before the other, and up to 53 ps ahead of the mean arrival at SS, so that branch is delayed by a buffer. A tree
# with the gates at its leaves has no such branch.
set driver [get_cells -quiet clkbuf_1_1__f_u_output/u_head/gated_clk]
if {$driver ne ""} {
  lassign [[sta::sta_to_db_inst $driver] getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_pins [get_full_name $driver]/Y]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_skewbuf -net_name eco_skewnet]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# enable of the second output stage's clock gate
# The gate sits about 75 um from the logic that drives its enable, and the slow edge there costs 93 ps of
# setup time, so the wire is split by a buffer halfway.
set enable [get_nets -of_objects [get_pins u_output/u_second/u_gate/u_icg/ENA]]
set driver [get_cells -of_objects [get_pins -of_objects $enable -filter "direction == output"]]
lassign [[sta::sta_to_db_inst $driver] getLocation] x y
lassign [[sta::sta_to_db_inst [get_cells u_output/u_second/u_gate/u_icg]] getLocation] gate_x gate_y
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $enable \
  -location [list [ord::dbu_to_microns [expr {($x + $gate_x) / 2}]] [ord::dbu_to_microns [expr {($y + $gate_y) / 2}]]] \
  -buffer_name eco_enable_buffer -net_name eco_enable

# setup at SS in both at-speed modes, with a margin for the estimated nets
foreach sdc {constraints/thp_partition.func.sdc constraints/thp_partition.mbist.sdc} {
  read_clocked_sdc $sdc
  repair_timing -setup -setup_margin 15 -repair_tns 100
}
read_clocked_sdc

# hold at FF
repair_hold 5
report_slack repaired $slack_report

# Only new and resized cells may move, because every other cell keeps its routed wires.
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [dict size $moved] new or resized cells"

# wires of every net whose pins changed or moved
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $moved $inst_name] || [lindex [dict get $routed $inst_name] 1] ne [$inst getLocation]
        || [lindex [dict get $routed $inst_name] 2] ne [$inst getOrient]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [dict size $rerouted] nets rerouted"

global_route -end_incremental -congestion_report_file $build/9_eco.congestion.rpt
check_placement -verbose
read_clocked_sdc
report_slack legalized $slack_report
close $slack_report

# global-route guides of the partition
set global_db [odb::dbDatabase_create]
odb::read_db $global_db $build/8_groute.odb
set global_block [[$global_db getChip] getBlock]
proc copy_global_guides {net} {
  set tech [[ord::get_db] getTech]
  set source [$::global_block findNet [$net getName]]
  if {$source eq "NULL"} {
    return 0
  }
  foreach guide [$source getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
  return [llength [$source getGuides]]
}

# every net routed afresh on the global route's guides
# p-eco-3 rerouted only the 93 nets whose pins changed or moved, between the routed wires of all others, and the
# detailed route stalled at about 162 spacing violations on M1 and M2 around the new cells. The router moves
# no wire that it did not lay in the same run, so every signal wire is now destroyed and each net is routed on
# its guides: the unchanged nets' from 8_groute, whose placement they keep, and the rerouted nets' from the
# incremental route above. The full route of 8_groute converged to no violation (p-route-2).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $rerouted [$net getName]]} {
    $net clearGuides
    copy_global_guides $net
  } elseif {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![copy_global_guides $net]} {
      error "eco: net [$net getName] has no global route"
    }
    puts "eco: [$net getName] takes its guides from 8_groute"
  }
}

detailed_route -output_drc $build/9_eco.drc.rpt -save_guide_updates -verbose 1

# every signal net with two or more pins routed
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $open nets with two or more pins have no wires"
check_antennas -report_file $build/9_eco.antenna.rpt

write_stage 9_eco
