# The V1 corner pair is left to the final stage's route. Each route that blocked it and routed its net again (the
# second round, t-eco-11's final stage and this round's first try) stopped with DRT-1231 on the SE pin of
# u_control/u_apb_regs/wdata[4], 130 um from the pair, and routed that pin's nets again, an apb_clk leaf net among
# them. Here the restart's first iteration on the kept wires passed 4,300 violations at 70%, and the second
# round's had stalled at about 1,120.
set eco_name 9_eco3
set v1_next_round 1
source flow/palawan_thp/eco_route.tcl
