source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/electrical.tcl
if {![info exists eco_name]} {
  set eco_name 9_eco
  set v1_next_round 1
}
read_clocked_stage ${eco_name}_repair

# every signal wire laid again after a large repair
# Routed round the wires that it kept, the router stalled: about 1,600 violations from its third to its fifth
# iteration after 708 new or resized cells (t-eco-8), and about 1,490 for 25 iterations after 841 (t-eco-3). Its
# first iteration on the whole top took 11,540 there against 26,195 for the full route, which then fell to 67.
# After more than 300 changed cells every signal wire is therefore destroyed and the whole top routed again on
# its guides, the saved ones of the detailed route and the incremental global route's for the changed nets. A
# full route lays every wire anew, though, and undid part of the repair (t-eco-9), so a smaller repair keeps
# every wire but those of the changed nets, as after 636 cells in t-eco-2 (14 violations left).
set file [open $build/$eco_name.changed]
set changed [string trim [read $file]]
close $file
set keep_wires [expr {$changed <= 300}]
puts "eco: $changed new or resized cells, [expr {$keep_wires ? "other wires kept" : "every wire routed again"}]"
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {!$keep_wires && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets destroyed"

# V1 corner pairs under 23 nm that the previous route left (flow/v1_corners.tcl) are blocked and their nets routed
# again in this route, when it keeps the other wires: a route of its own for them reads every worker of the top
# twice over (10.6 and 10.5 min for its first two iterations after t-route-11's first ECO route, which had taken
# 2 h 0 min), and its first iteration raised the violations from 34 to 75.
source flow/v1_corners.tcl
set v1_blockages {}
if {$keep_wires && !([info exists v1_next_round] && $v1_next_round)} {
  set v1_layer [[[ord::get_db] getTech] findLayer V1]
  set v1_nets [dict create]
  foreach pair [v1_corner_pairs $block [expr {23 * [$block getDbUnitsPerMicron] / 1000}]] {
    lassign $pair cut other distance
    lassign $cut x0 y0 x1 y1 name
    puts [format "eco: V1 corner pair of %s at (%.3f, %.3f) blocked, its net routed again" $name \
      [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    lappend v1_blockages [odb::dbObstruction_create $block $v1_layer $x0 $y0 $x1 $y1]
    dict set v1_nets $name 1
  }
  foreach name [dict keys $v1_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# nets of cells that a round names, routed from scratch (eco3_route.tcl)
if {[info exists eco_fresh_insts]} {
  foreach name $eco_fresh_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] of $name routed from scratch"
      }
    }
  }
}

# In t-eco-3 the route stopped in its third iteration with DRT-1231 on the D pin of a register that the ECO had
# left in place, u_coll/g_strip[0].g_pair[0].response_q[96], among new hold and repeater cells. When that happens
# the wires of the named cell's nets are destroyed as well and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/$eco_name.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name term]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] of $inst_name routed again"
    }
  }
}

foreach blockage $v1_blockages {
  odb::dbObstruction_destroy $blockage
}

# V1 corner pairs that this route made are left to the next round's route (v1_next_round, set by the first
# round), else routed again here with the route's own iteration limit, so that the final stage finds none: in
# t-eco-9 the final stage's route of one such pair, capped at 10 iterations and restarted twice on DRT-1231,
# left 126 violations where the ECO route had left 56.
if {[info exists v1_next_round] && $v1_next_round} {
  set pairs [llength [v1_corner_pairs $block [expr {23 * [$block getDbUnitsPerMicron] / 1000}]]]
  puts "eco: $pairs V1 corner pairs under 23 nm left to the next round"
} else {
  route_v1_corners $block $build/$eco_name.drc.rpt 24
}

# every signal net with two or more pins routed
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $open nets with two or more pins have no wires"
check_antennas -report_file $build/$eco_name.antenna.rpt

write_stage $eco_name

# slew and capacitance on the new route, extracted after the database is written
stage_parasitics $eco_name
set slack_report [open $build/$eco_name.slack a]
report_slack extracted $slack_report
report_electrical extracted $slack_report
close $slack_report
