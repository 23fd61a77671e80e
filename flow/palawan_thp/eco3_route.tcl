# Every route on the first round's layout has stopped in its first iteration with DRT-1231 on the SE pin of
# u_control/u_apb_regs/wdata[4] (the second round, t-eco-11's final stage, and this round twice, with and without
# the V1 corner pair blocked), and started again with that cell's nets destroyed. The wires that the stopped
# attempt had laid stay in the database: here the second attempt's first iteration reached 3,792 violations at 50%
# against 1,916 for the first, and passed 4,300 at 70%. The cell's nets are therefore routed from scratch at once,
# and the V1 corner pair is left to the final stage's route.
set eco_name 9_eco3
set v1_next_round 1
set eco_fresh_insts [list {u_control/u_apb_regs/wdata\[4\]$_SDFFE_PN0P_}]
source flow/palawan_thp/eco_route.tcl
