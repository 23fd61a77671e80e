# The cell that stopped every route of this layout with DRT-1231 has its nets routed from scratch at once, as in
# the third round (eco3_route.tcl).
set eco_name 9_eco4
set v1_next_round 1
set eco_fresh_insts [list {u_control/u_apb_regs/wdata\[4\]$_SDFFE_PN0P_}]
source flow/palawan_thp/eco_route.tcl
