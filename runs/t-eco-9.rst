t-eco-9: ECO on t-route-9, every wire routed again
==================================================

``make top-eco TOP_PARTITION= THREADS=6`` on ``t-route-9``, with the route that lays every signal wire again
(``flow/palawan_thp/eco_route.tcl``, 78 min beside another route, peak 12.0 GB).

.. code-block:: text

   routed slow: setup wns -69.8 tns -4826.3, hold wns -1.0 tns -1.0
   routed slow: 224 pins over their slew or capacitance limit
   eco: 4 clock buffers; 467 buffers in 460 nets for slew and capacitance; 99 cells resized (80 by threshold
     voltage), 6 buffers for setup; 88 hold buffers
   repaired slow: setup wns 15.1 tns 0.0, hold wns 24.3 tns 0.0
   repaired fast: setup wns 222.9 tns 0.0, hold wns 5.0 tns 0.0
   eco: 604 new or resized cells, 1221 nets rerouted, wires of 49302 nets destroyed
   9_eco violations by iteration   26,098  8,074  7,302  1,148  509  345  263  199  195  167  135  116  107  103
                                   96  87  84  249  92  71  65  64  64  56  56
   extracted slow: setup wns -237.4 tns -1892.4, hold wns 25.0 tns 0.0
   extracted fast: setup wns 104.4 tns 0.0, hold wns -11.7 tns -61.5
   extracted slow: 92 pins over their slew or capacitance limit
   cells 48,489, SLVT 2.1%

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - ``t-route-9``
     - ``t-eco-9``
   * - setup at SS: WNS, TNS, failing endpoints
     - -69.8 ps, -4,826 ps, 228
     - -237.4 ps, -1,892 ps, 33
   * - hold at FF
     - -29.7 ps
     - -11.7 ps
   * - pins over the slew or capacitance limit, SS
     - 224
     - 92
   * - router violations
     - 53
     - 56

Failing endpoints after the ECO, grouped:

.. code-block:: text

   setup   7  -237.4  u_part4/coll_data[] -> u_coll/g_column[0].u_conveyor/u_item/q[]
   setup   7  -215.8  u_part0/coll_data[] -> (same)
   setup  12   -52.4  u_part0/coll_resp   -> (same)
   setup   5   -18.5  u_part3/coll_resp   -> u_coll/g_column[3].u_conveyor/u_item/q[]
   setup   1   -11.2  u_dist/spine_kind[] -> u_dist/ready_q
   setup   1    -8.0  u_control/u_mbist/bist_op[] -> spine_bist_op[]

The ECO fixed all but 33 endpoints and halved the slew pins, but the full route laid the remaining links' wires
anew, and those of column 0 came out worse than the repair assumed. The worst, ``u_part4/coll_data[7]``, runs
from a repeater in the spine at x = 42.9 um to the conveyor's multiplexer in the north strip at x = 42.6 um. It
crosses ``u_part0`` on M7 (186.6 um), as intended, but also has 98.7 um of M2, 59.1 um of M4, 41.4 um of M6 and
86 vias, so the BUFx16f repeater drives 73.2 fF and the multiplexer takes 508.7 ps. The multiplexer's output then
runs 156 um along the strip on M6 to the item register at x = 199.4 um. Both are the placement's doing as much as
the router's: the multiplexer follows its link's pin, while the item registers of column 0 are not ordered by
bit along the strip.

Clock across both levels
------------------------

``scripts/check_clock.sh`` in ``func`` only, on this top's netlist written from ``9_eco.odb`` with the flow's
extraction (``9_eco.slow_fast.spef`` for both corners) and the partitions of ``p-signoff-1`` with the sign-off's
SPEF, since the top has no sign-off extraction yet:

.. code-block:: text

   PASS clock/func/SS/core_clk/insertion: 541.7 ps at u_control/u_mbist/address[4], 46848 clock pins (at most 600)
   FAIL clock/func/SS/core_clk/skew: 181.5 ps, 360.2 at u_coll/g_column[2].u_conveyor/u_item/q[154] to 541.7 at
        u_control/u_mbist/address[4] (at most 100)
   FAIL clock/func/FF/core_clk/skew: 159.1 ps, 246.5 to 405.6, the same two registers
   FAIL clock/func/SS/apb_clk/skew: 100.3 ps (FF 61.2 ps passes)

Insertion now passes (687.2 ps on ``t-route-4``), and the partitions' registers no longer set the skew: both
ends of the 181.5 ps lie in the top. Its registers spread from 360.2 to 541.7 ps routed, against 426.3 to
480.9 ps on placement estimates after the tree (``t-place-19``), so the routed clock wires differ from the
estimate by up to about 65 ps each way, the north strip's conveyor items early and the MBIST sequencer in the
west strip late. The taps need balancing again on the routed parasitics. ``mbist`` and ``shift`` were not run.

Final stage
-----------

``make top-gds top-picture TOP_PARTITION= THREADS=8``. The whole-die scan found one V1 pair under 23 nm, on an
``apb_clk`` leaf beside a table entry's gate copy, and its route stopped twice with DRT-1231 on pins it had not
been asked to touch (the scan enable of a conveyor item register, then a spine stage register). The stage now
destroys the wires of that cell's nets and starts again, as the ECO's route does; the third start ran its ten
iterations and left 126 router violations (56 before the stage), with no V1 pair left. The first attempt's run
stopped on the error before the retry was written.

Sign-off, unfinished
--------------------

``signoff run -j 12 signoff/palawan_thp.toml --only size,placement,structure,design,grid,equiv,rtl,lvs,routing,
power,electrical,parasitics,macros,corners,slack,crossings,ir,exceptions,clocks,constrained,sdc,levels`` on the
final layout (views of ``p-eco-7``, GDS of ``p-drc-1`` for the partitions), stopped unfinished after 35 minutes.
Passed by then: size, structure, equiv, design, rtl, grid, placement, power and crossings. The static IR run of
VDD had finished: ``Worstcase IR drop: 7.06e-03 V``, ``Percentage drop: 1.01 %`` (2.63% on ``t-route-4``, before
the strips' straps), so VDD across both levels would be 1.34% with the partition's 0.330%. Later in the same run, before it was
stopped: macros open (the abstract copy without the M6 obstruction, as before) and LVS open with 3 shorts, VDD to
a group with ``bist_addr[3]`` and a clock leaf, VSS to a group with an ``apb_clk`` leaf and ``stage_bist_addr[0]``,
and two distributor nets to a peak engine net, which lie among the router's 126 violations. VSS, routing,
slack, clocks and electrical were not reached, and no verdict of the run exists.
