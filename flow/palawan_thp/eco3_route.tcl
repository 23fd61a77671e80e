set eco_name 9_eco3
source flow/palawan_thp/eco_route.tcl
