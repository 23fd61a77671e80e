set eco_name 9_eco2
set keep_wires 1
source flow/palawan_thp/eco_route.tcl
