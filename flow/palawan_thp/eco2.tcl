# second ECO round on the route of the first
# The first round's route lays every wire again and leaves a few misses of its own (t-eco-9: 33 setup endpoints,
# hold -11.7 ps at FF). This round repairs them with smaller margins, so that few cells change and the route can
# keep every other wire. Larger slew and hold margins (10% and 10 ps) changed 227 cells instead of 114 on
# t-eco-10's first round, cost 12.6 ps of setup on the estimate and left 101 violations in the route after 13
# iterations, where these margins left 25.
set eco_from 9_eco
set eco_name 9_eco2
set eco_slew_margin 5
set eco_setup_margin 5
set eco_hold_margin 3
source flow/palawan_thp/eco.tcl
