t-eco-14: the hold-offs with the response wait bound, by a fourth ECO round
========================================================================

The hold-off of columns 0 to 2 started its 12 cycles again at every start credit from further east, and in
tones evenly spaced at the rated rate column 0 sees such credits at most 10.2 cycles apart, so a memory command
to partition 0 or 4 stayed outstanding until the stream ended (32,345 core cycles in the top bench's ``stream``
run). Commit ``444484b`` bounds the wait: after 24 cycles of being presented and held off, a response is no
longer held until its notice passes the column. That adds six registers and about 25 gates to each hold-off, in
the top only, and the partition is unchanged.

The layout is a fourth ECO round on the third round's route (``9_eco3`` of ``t-eco-12``), which replaces the
third round's hold-off cells: ``make top-eco4`` and then ``make top-gds top-picture TOP_VT=1
TOP_FINAL_FROM=9_eco4 TOP_PARTITION= THREADS=14`` on commit ``b2feadb``, with the partition of ``p-signoff-2``.
The cells come from the synthesized top (``make top-synth``, 56 s) through ``flow/palawan_thp/holdoff_cells.py``;
``flow/palawan_thp/holdoff_replace.tcl`` takes the old ones out, with the four repeaters that only they used,
and puts the new ones in.

Repair (``9_eco4_repair``, 220 s, ``flow/palawan_thp/eco4.tcl``):

.. code-block:: text

   holdoff: 143 old cells, 4 repeaters and 129 nets taken out
   holdoff: column 0, 84 cells, 14 registers into scan chain 1, gates at 127.053 207.135
   holdoff: column 1, 90 cells, 15 registers into scan chain 1, gates at 313.046 206.487
   holdoff: column 2, 89 cells, 15 registers into scan chain 2, gates at 502.403 207.006
   eco: core_clk taps 411.7 to 480.0 ps routed, target 443.3 ps      (taps left as they are, eco_taps 0)
   repair_design: 21 buffers in 28 nets, 2 cells resized; repair_timing: 5 cells resized (3 Vt); 13 hold buffers
   repaired slow: setup wns 5.4 tns 0.0, hold wns 27.5 tns 0.0   (placement estimate for the changed nets)
   repaired fast: setup wns 179.7 tns 0.0, hold wns 3.4 tns 0.0
   eco: 299 new or resized cells, 371 nets rerouted

The third round had put every hold-off cell at its column control's reset copy, 26 to 37 um from the grant gates
and the conveyor's repeaters that read the offered valids, so a partition's ``coll_resp`` ran out to the hold-off
and its offered valid back, and the hold-off's AND2 drove that wire. The new gates are placed at the centroid of
those loads, the registers still at the reset copy. The RTL keeps the hold mask apart from the response flag
(a kept wire), so ``coll_resp`` passes a NAND2 and an AND2 (or an OA211 and a NOR2 on the south side) to the
offered valid, where it passed an inverter, an AO221 and an AND2. A first try of the patch stopped on the old
chain's last net, whose hold buffer to the successor was left without a driver: the new last register now drives
that net's loads. The first route of this round was stopped after ten minutes to move the gates, before it had
been judged.

Route (``9_eco4``, every other wire kept, 2,246 s at 14 threads, peak 10.7 GB):

.. code-block:: text

   9_eco4 violations by iteration   3,662  798  658  343  158  61  36  36  33  33  33  33  33  31  33  32
                                    32  32  27  27  27  27
   extracted slow: setup wns 2.5 tns 0.0, hold wns 29.9 tns 0.0
   extracted fast: setup wns 179.1 tns 0.0, hold wns 3.0 tns 0.0
   extracted slow: 8 pins over their slew or capacitance limit    (25 on 9_eco3)

Final stage (``10_final`` from ``9_eco4``, 1,345 s), threshold-voltage swap and GDS:

.. code-block:: text

   10_final violations by iteration   34  27  27  27  27  27
   v1 corners: 27 router violations left
   v1 corners: 0 vias under 23 nm after 1 routes
   vt swap: worst link setup at slow 96.7 ps; 0 cells   (margin 80 ps, flow's parasitics)

The route of the unchanged DRT-1231 cell (``eco_fresh_insts``) ran through. Timed on the flow's own SPEF, the
threshold-voltage swap found no path through the partitions' link pins within 80 ps of a miss, so the layout had
none of ``t-eco-13``'s 580 SLVT cells when ``t-signoff-5`` signed it off: setup -88.2 ps at SS from the hold-offs'
registers into the conveyors, which the flow had read about 90 ps better because it dropped the parasitics of
the nets that the ECO rounds made (see ``runs/t-signoff-5.rst``).

The swap was then run again on the sign-off's SPEF of that layout, copied to
``build/flow/palawan_thp/t-signoff-5``: ``make top-gds top-picture TOP_VT=1
TOP_VT_SPEF=build/flow/palawan_thp/t-signoff-5 TOP_FINAL_FROM=9_eco4 TOP_PARTITION= THREADS=14`` (``10_vt``,
175 s). Besides the link paths it takes every path through the six drivers of the offered valids within 40 ps of
a miss, the hold-offs' registers included:

.. code-block:: text

   vt swap before slow: setup wns -88.2 tns -18131.9, hold wns 30.0    (sign-off's parasitics)
   vt swap before fast: setup wns 179.1 tns 0.0, hold wns 3.1
   vt swap after slow: setup wns 2.5 tns 0.0, hold wns 30.0
   vt swap after fast: setup wns 179.1 tns 0.0, hold wns 3.1
   vt swap: 1515 cells
   vt swap: worst offered-valid setup at slow 56.6 ps, hold at fast 68.3 ps

No wire and no cell's place changed, and the GDS was streamed again. The sign-off run of the swapped layout is
``t-signoff-6``.

The round runs only on the build of commit ``771e81d`` with the third round done (``9_eco3``). A clean ``make top``
lays the current RTL out afresh and needs none of the ECO rounds' scripts; that run has not been made.
