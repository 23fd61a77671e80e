source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/electrical.tcl
if {![info exists eco_name]} {
  set eco_name 9_eco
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

# V1 corner pairs under 23 nm routed again here, with the route's own iteration limit, so that the final stage
# finds none: in t-eco-9 the final stage's route of one such pair, capped at 10 iterations and restarted twice on
# DRT-1231, left 126 violations where the ECO route had left 56.
source flow/v1_corners.tcl
route_v1_corners $block $build/$eco_name.drc.rpt 24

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
