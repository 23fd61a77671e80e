p-eco-7: test-enable buffers at the clock gate copies
====================================================

The ECO stage of ``p-route-4`` run again with one change (``flow/eco.tcl``, commit ``af092f7``): before the
design repair, with the case analysis on the test ports lifted, the SE pins of the clock gates whose slew on the
routed parasitics passes 280 ps are collected by net, and each such group gets a BUFx12f at its centroid. The
design repair estimates every wire again from placement, which is why it had found only one slew violation and
left these pins. Run with ``make partition THREADS=8`` from the copied ``p-route-4`` stages, then ``signoff run
-j 4 --record signoff/thp_partition.toml``.

.. code-block:: text

   test enable slew: net6933, 55 pins behind eco_enablebuf12867 at 58.57 40.014
   9_eco violations by iteration      15,788  3,426  2,835  140  8  4  3  3  0
   9_eco: 2732 s, peak 22.2 GB

   PASS  electrical   slew/func/SS 0 pins over; worst u_reserve/_11253_/A1 0.2974 ns (at most 0.32)
   PASS  slack        setup/func/SS +16.4 ps, hold/func/SS +23.9 ps, hold/func/FF +14.1 ps
   PASS  clocks       port_skew/func/SS 14.1 ps, 0 of 612 port registers over; slew/TT 37.4 ps
   PASS  ir           drop/VDD 0.330 %, drop/VSS 0.740 % (at most 0.75)
   FAIL  drc          rule/V1.S.2: 1 at (76.89, 35.47) in thp_partition
   SIGNOFF FAIL thp_partition (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical

The ir, slack, clocks and electrical checks failed only on their ``signoff/pending`` rows, which are removed
with this record. The one check left is DRC. The V1.S.2 marker sits beside a clock gate copy
(``u_precoder/register[7].line_gate.u_gate/u_icg_copy2``, ICGx8DC) and a NAND2 in the next row, as in
``p-route-4`` beside another copy 2 um away. The router's rules have no corner spacing for V1, and the flow has
no repair after the route for it yet. The VSS drop of 0.740% is within 0.01 points of its limit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - p-route-4
     - p-eco-7
   * - slew pins over 0.32 ns, SS
     - 36
     - 0
   * - setup, SS
     - +16.6 ps
     - +16.4 ps
   * - hold, FF
     - +14.4 ps
     - +14.1 ps
   * - DRC markers
     - 1
     - 1
   * - VDD and VSS drop
     - 0.330%, 0.731%
     - 0.330%, 0.740%

The top of ``t-route-6`` was laid out against the views of ``p-route-4``. The Liberty views of ``p-eco-7`` differ
from them by up to 5.1 ps at SS and 6.3 ps at FF, on the ``coll_data`` output arcs (about 1% of 510 ps), and the
LEF is the same.
