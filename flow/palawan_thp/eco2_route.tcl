set eco_name 9_eco2
source flow/palawan_thp/eco_route.tcl
