# fourth ECO round: the hold-offs with the response wait bound in place of the third round's, on its route
# The round keeps every other wire and leaves the clock taps alone, as the third did.
set eco_from 9_eco3
set eco_name 9_eco4
set eco_slew_margin 5
set eco_setup_margin 5
set eco_hold_margin 3
set eco_taps 0
set eco_patch flow/palawan_thp/holdoff_replace.tcl
source flow/palawan_thp/eco.tcl
