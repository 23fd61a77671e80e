t-eco-12: the response hold-offs patched into t-eco-11's first ECO round
=======================================================================

The response hold-off (commit ``caaaf96``) adds logic to the collector of the top only. Instead of a new layout of
the top, the hold-offs were patched into the route of ``t-eco-11``'s first ECO round (``9_eco``, flow of commit
``771e81d``) as a third ECO round: ``make top-eco3`` and then ``make top-final top-gds top-picture
TOP_FINAL_FROM=9_eco3 THREADS=14 TOP_PARTITION=`` on commit ``02c65c8``, with the partition of ``p-signoff-2``.
The synthesized top (``make top-synth``, 85 s) gives the hold-offs' cells, which ``flow/palawan_thp/holdoff_cells.py`` flattens under their instance names; the netlist
before them was not synthesized again for the layout.

Repair (``9_eco3_repair``, 301 s, ``flow/palawan_thp/eco3.tcl``):

.. code-block:: text

   holdoff: column 0, 46 cells, 8 registers into scan chain 1
   holdoff: column 1, 49 cells, 9 registers into scan chain 1
   holdoff: column 2, 48 cells, 9 registers into scan chain 2
   eco: 1 clock buffers
   eco: core_clk taps 411.0 to 479.9 ps routed, target 442.1 ps      (taps left as they are, eco_taps 0)
   repair_design: 57 buffers in 59 nets, 4 cells resized; repair_timing: 9 cells resized (8 Vt); 30 hold buffers
   repaired slow: setup wns -16.1 tns -49.1, hold wns 31.1 tns 0.0   (placement estimate for the changed nets)
   repaired fast: setup wns 181.8 tns 0.0, hold wns 3.4 tns 0.0
   eco: 234 new or resized cells, 354 nets rerouted

Each hold-off sits at its column control's reset copy in the spine, takes that register's clock, reset and scan
enable nets, reads the column control's copy of ``slot_taken_in`` for its own free-slot copy, and its registers
follow the reset copy in its scan chain (chains 1 and 2 grow to 1,187 and 1,179 flops). A first try of the repair
tied the new scan enables to the ``scan_en`` port net itself, which ran a wire from the south edge pin across the
south row to all three columns. It was routed once and then redone with the local nets.

Route (``9_eco3``, every other wire kept, 3,290 s at 14 threads, peak 12.1 GB):

.. code-block:: text

   9_eco3 violations by iteration   3,501  454  401  112  64  37  37  34  34  34  34  34  34  34  54  43  43  43
                                    32  32  32  32
   eco: 1 V1 corner pairs under 23 nm left to the next round
   extracted slow: setup wns -4.7 tns -8.5, hold wns 27.7 tns 0.0
   extracted fast: setup wns 179.4 tns 0.0, hold wns -0.2 tns -0.2
   extracted slow: 25 pins over their slew or capacitance limit

Two earlier tries of the route were stopped. Both stopped in their first iteration with DRT-1231 on the SE pin of
``u_control/u_apb_regs/wdata[4]``, as the second round and ``t-eco-11``'s final stage had, with and without the
V1 corner pair blocked, and started again with that cell's five nets destroyed. The wires that the stopped
attempt had laid stay in the database, and the second attempt's first iteration reached 3,792 violations at 50%
against 1,916 for the first, and passed 4,300 at 70%. ``eco3_route.tcl`` therefore routes that cell's nets from
scratch at once (``eco_fresh_insts``), and the route ran through without DRT-1231. The 32 violations left are
those of the first round's route: at the spine's west mouth (x 37.1 to 37.5 um, y 174 to 283 um, shorts and
spacing on M2 to M6 against ``u_part4`` and ``u_part0`` on the distributor's nets) and two at ``u_part7``'s
east edge (x 780 um, y 110 um, M6). None lies at a hold-off.

Final stage (``10_final`` from ``9_eco3``, 2,189 s):

.. code-block:: text

   v1 corners: clknet_1_1__leaf_apb_tap_west_0_clk at (33.705, 145.611), 18.4 nm from u_control/u_apb_regs/u_table/g_entry[16].u_entry_gate/u_icg
   10_final violations by iteration   39  32  32  32  29  29  29  29
   v1 corners: 29 router violations left
   v1 corners: 0 vias under 23 nm after 1 routes
   cells 49,912 (SLVT 1.7%), GDS 48 s

The V1 pair's route ran without DRT-1231 this time. The sign-off run of this layout is ``t-signoff-3``.

The patch runs only on the build of commit ``771e81d`` up to its first ECO round (``9_eco``, which the stages hash
against the old netlist). A clean ``make top`` at this commit lays the current RTL out afresh with the hold-offs
synthesized in place, and needs none of the round's scripts; that run has not been made.
