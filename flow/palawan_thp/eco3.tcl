# third ECO round: the response hold-offs on the first round's route, with a small repair
# The round keeps every other wire, and it leaves the clock taps alone: the second round's route, which took out
# the first buffer below four late taps, stalled at about 1,120 violations (t-eco-11).
set eco_from 9_eco
set eco_name 9_eco3
set eco_slew_margin 5
set eco_setup_margin 5
set eco_hold_margin 3
set eco_taps 0
set eco_patch flow/palawan_thp/holdoff_patch.tcl
source flow/palawan_thp/eco.tcl
