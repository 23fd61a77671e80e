source flow/load.tcl
source flow/clocked.tcl
source flow/palawan_thp/electrical.tcl
read_clocked_stage 9_eco_repair

# The router lays the nets without wires and repairs around them. The other wires stay where they are, unless a
# violation lies on them.
detailed_route -output_drc $build/9_eco.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24

# every signal net with two or more pins routed
set block [ord::get_db_block]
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

# slew and capacitance on the new route, extracted after the database is written
stage_parasitics 9_eco
set slack_report [open $build/9_eco.slack a]
report_slack extracted $slack_report
report_electrical extracted $slack_report
close $slack_report
