# second ECO round on the route of the first
# The first round's route lays every wire again and leaves a few misses of its own (t-eco-9: 33 setup endpoints,
# hold -11.7 ps at FF). This round repairs them with smaller margins, so that few cells change and the route can
# keep every other wire.
set eco_from 9_eco
set eco_name 9_eco2
set eco_slew_margin 5
set eco_setup_margin 5
set eco_hold_margin 3
source flow/palawan_thp/eco.tcl
