# second ECO round on the route of the first
# The first round's route lays every wire again and leaves a few misses of its own (t-eco-9: 33 setup endpoints,
# hold -11.7 ps at FF). This round repairs them with a smaller setup margin, so that few cells change and the
# route can keep every other wire. Slew keeps the first round's margin and hold gets 10 ps: with 5% and 3 ps the
# route of the new nets left 46 pins over their limit and hold at -7.1 ps at FF, against 9 pins and +3.3 ps on
# the estimate (t-eco-10).
set eco_from 9_eco
set eco_name 9_eco2
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 10
source flow/palawan_thp/eco.tcl
