p-route-4: the conveyor partition routed and signed off
======================================================

The global-routed partition of ``p-groute-3`` (conveyor RTL, tree with gates at the leaves, gap straps) through
detailed route, the ECO stage and the final layout (``make partition THREADS=8``), and the sign-off command on it
(``signoff run -j 4 --record signoff/thp_partition.toml``, commit ``ceb2f4d``).

Route and ECO
-------------

.. code-block:: text

   9_droute violations by iteration   15,884  3,455  2,878  110  7  0
   9_droute: 3017 s, peak 19.0 GB
   routed slow: setup wns 17.5 tns 0.0, hold wns 22.2 tns 0.0
   routed fast: setup wns 214.5 tns 0.0, hold wns 13.7 tns 0.0
   eco: 2 new or resized cells, 4 nets rerouted
   9_eco violations by iteration      15,738  3,389  2,908  118  0
   9_eco: 2701 s, peak 21.6 GB

Sign-off
--------

.. code-block:: text

   PASS  slack        setup/func/SS +16.6 ps, hold/func/SS +22.1 ps, output_hold/func/FF +39.1 ps
   PASS  clocks       port_skew/func/SS 13.8 ps (at most 50), 0 of 612 port registers over; slew/TT 37.2 ps
   PASS  ir           drop/VDD 0.330 % (at most 0.75), drop/VSS 0.731 %
   OPEN  electrical   slew/func/SS: 36 pins over; worst u_precoder/register[13].output_gate.u_gate/u_icg_copy4/SE
                      0.3943 ns (at most 0.32)
   FAIL  drc          rule/V1.S.2: 1 at (76.74, 37.63)
   SIGNOFF FAIL thp_partition (not signed off): 22 passed; failed: ir, drc, slack, clocks; open: electrical

The slack, clocks and ir checks fail only because their rows in ``signoff/pending`` no longer have anything
under them. Setup, hold, port skew and the VDD drop are met for the first time on the conveyor RTL.

The 36 slew pins are the test enable (``SE``) of the clock gate copies in the precoder's output registers. The
tree stage gives every copy the gate's own ``test_mode`` net, and on the routed parasitics one BUFx24 net to 71
copies reaches 0.39 ns at SS (130 ps of wire delay to the far pins). The ECO's design repair, with the case
analysis on ``test_mode`` lifted, reported a single slew violation and left these pins. The ECO stage now gives
the far pins of each such net a buffer at their centroid (``p-eco-7``). The V1.S.2 marker was not examined.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - p-eco-5 (RTL of ``p-eco-4``)
     - p-route-4 (conveyor RTL)
   * - setup, SS (sign-off)
     - +16.9 ps
     - +16.6 ps
   * - hold, SS and FF (sign-off)
     - +13.4 ps at FF
     - +22.1 ps at SS, +39.1 ps output hold at FF
   * - port register skew, SS
     - 25.1 ps
     - 13.8 ps
   * - VDD drop
     - 0.33%
     - 0.33%
   * - slew pins over 0.32 ns, SS
     - 11 (adder trees)
     - 36 (clock gate copies' test enable)
   * - DRC
     - 0
     - 1 (V1.S.2)
   * - wire length
     - 420,498 um
     - 416,166 um
