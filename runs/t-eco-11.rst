t-eco-11: ECO rounds and final stage on t-route-11
==================================================

``make top-gds top-picture THREADS=14 PARTITION_VIEW_STAGE=8_groute TOP_PARTITION=`` after ``t-route-11``, on
commits ``ba2efd9`` (ECO rounds) and ``dbeacf0`` (final stage from the first round), with the partition's views of
the global route of ``p-signoff-2``. The machine ran nothing else beside it.

First round (``9_eco_repair``, ``9_eco``): 463 new or resized cells, so every signal wire was routed again on the
saved guides, in 24 iterations and 7,857 s (peak 11.0 GB):

.. code-block:: text

   eco: partition clock pins 231.2 to 253.4 ps routed
   eco: core_clk taps 387.1 to 464.9 ps routed, target 445.0 ps
   eco: apb_clk taps 268.4 to 334.4 ps routed, target 334.4 ps
   eco: tap_middle_11, tap_middle_10 and tap_west_0 later than their target: the first buffer below each taken out
   eco: 24 delay buffers in front of taps
   repaired slow: setup wns 15.5 tns 0.0, hold wns 32.7 tns 0.0      (placement estimate for the changed nets)
   repaired fast: setup wns 178.5 tns 0.0, hold wns 5.2 tns 0.0
   9_eco violations by iteration   23,572  5,761  4,893  443  185  171  165  161  161  160  160  116  116  116
                                   116  115  115  505  115  98  65  65  36  36  34
   eco: 1 V1 corner pairs under 23 nm left to the next round
   extracted slow: setup wns -10.0 tns -44.7, hold wns 7.3 tns 0.0
   extracted fast: setup wns 181.8 tns 0.0, hold wns -13.8 tns -96.0
   extracted slow: 46 pins over their slew or capacitance limit

The V1 corner pair (``clknet_1_1__leaf_apb_tap_west_0_clk`` at 33.705, 145.611 um, 18.4 nm from the V1 of
``u_control/u_apb_regs/u_table/g_entry[16].u_entry_gate/u_icg``) was routed in a detailed route of its own in an
earlier attempt of the same round: its first two iterations read every worker of the top (10.6 and 10.5 min) and
raised the violations from 34 to 75. The round now leaves such pairs to the next round's route.

Second round (``9_eco2_repair``, ``9_eco2``), 351 s for the repair:

.. code-block:: text

   eco: core_clk taps 411.0 to 479.9 ps routed, target 442.1 ps
   eco: tap_north_1, 6, 7 and 8 later than their target: the first buffer below each taken out
   eco: 7 delay buffers in front of taps
   repair_timing: 25 setup endpoints, WNS -9.951 to +6.152 ps in its own estimate (9 cells resized)
   repaired slow: setup wns -14.8 tns -43.9, hold wns 31.3 tns 0.0
   repaired fast: setup wns 183.8 tns 0.0, hold wns 3.6 tns 0.0
   eco: 68 new or resized cells, other wires kept
   eco: V1 corner pair of clknet_1_1__leaf_apb_tap_west_0_clk at (33.705, 145.611) blocked, its net routed again
   DRT-1231 at u_control/u_apb_regs/wdata[4]: its five nets destroyed, clknet_1_1__leaf_apb_tap_south_3_clk among them
   9_eco2 violations by iteration   2,934  1,199  1,168  1,121  1,120  1,120  1,119  1,119  1,119  1,119  1,118

The route stalled at about 1,120 violations (M3 shorts 305 and end-of-line keep-outs 303, M2 shorts 79) and was
stopped in its twelfth iteration. Its changes differ from the second round of ``t-eco-10``, whose route ended with
25: four taps lost their first buffer, so that each drives its clock gate copies on a new clock net through a
routed area, and the restart after DRT-1231 destroyed an ``apb_clk`` leaf net. Which of the two left the
violations was not measured, since the router writes its markers only at the end. The repair's own setup estimate
(+6.2 ps) and the figure after it (-14.8 ps) disagree as well. The final stage therefore takes the first round's
route (``TOP_FINAL_FROM``, Makefile).

Final stage (``10_final`` from ``9_eco``):

.. code-block:: text

   v1 corners: clknet_1_1__leaf_apb_tap_west_0_clk at (33.705, 145.611), 18.4 nm from u_control/u_apb_regs/u_table/g_entry[16].u_entry_gate/u_icg
   v1 corners: DRT-1231 at u_control/u_apb_regs/wdata[4], its five nets routed again
   10_final violations by iteration   103  53  48  48  48  48
   v1 corners: 48 router violations left
   v1 corners: 0 vias under 23 nm after 1 routes
   10_final: 2,863 s, peak 11.6 GB; cells 49,681 (SLVT 1.7%, LVT 33.0%, RVT 65.3%)

Of the 48 router violations left, 39 lie where the west strip meets the spine (x 20 to 46 um, y 150 to 235 um):
shorts on M3 (18), M6 (9), M2 (2), M4 and M5, and spacing on M2 to M4 and M6, at the corners of ``u_part4`` and
``u_part0``. Six more lie further south on the west edge (x 24 to 34 um, y 140 to 148 um, beside the V1 pair's
net), one at ``u_part0``'s west edge (y 279 um) and two at ``u_part7``'s east edge (x 780 um, y 110 um, M6 against
the grid's VSS).

The first round's route is the layout that the sign-off run ``t-signoff-2`` reads.
