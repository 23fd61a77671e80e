t-eco-2: ECO on t-route-4 in one session
========================================

``t-eco-1`` with setup repair skipping buffer removal, slew and capacitance margins of 10% and a hold margin of
5 ps, the detailed route in the same session as the repairs (6 threads). The stage ran 4,089 s and peaked at
26.2 GB, over the 20 GB that a top run may take.

.. code-block:: text

   eco: 5 clock buffers
   repaired slow: setup wns -261.7 tns -112965.2, hold wns 13.8 tns 0.0      (changed nets estimated)
   eco: 636 new or resized cells
   eco: 1201 nets rerouted
   [INFO DRT-0199]   Number of violations = 16322.                            (iteration 0)
   [INFO DRT-0199]   Number of violations = 14.                               (iteration 24)
   [INFO DRT-0267] cpu time = 04:58:28, elapsed time = 00:56:06, memory = 25358.56 (MB), peak = 26798.68 (MB)
   eco: 0 nets with two or more pins have no wires

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - ``t-route-4``
     - ``t-eco-2``
   * - pins over the slew limit, SS / FF
     - 584 / 200
     - 18 / 22
   * - setup at SS (WNS, TNS)
     - -230.7 ps, -53,021 ps
     - -232.0 ps, -40,221 ps
   * - hold at FF (WNS, TNS)
     - -17.5 ps, -139 ps
     - -1.7 ps, -1.7 ps
   * - router violations
     - 45
     - 14 (11 M6 shorts on ``u_part4``'s west edge, 3 spacing)
   * - cells, SLVT
     - 54,086, 5.2%
     - 54,500, 6.0%

Findings
--------

The route was not incremental in cost. Although only 1,201 nets had lost their wires, the router assigned tracks
for all 473,780 guides and its first iteration took about as long as a full route's (10 min 39 s to 60%, against
12 min 45 s for ``t-route-4`` at 10 threads), with half the violations. After 25 iterations 14 were left.

The session's own figures after the repairs read twice as bad as the extraction that followed. A net that a
repair touches falls back to a placement estimate, and on this top that estimate reads TNS at SS as -115.7 ns
where the routed SPEF reads -53.0 ns, because the long wires run on M4 to M7 at 12 to 20 ohm/um against the
estimate's 32 ohm/um (scratch estimates with ``set_wire_rc -signal -layer M4`` and ``M5`` read -26.4 ns and
-3.6 ns). The extracted result improved TNS nonetheless.

The remaining slew pins are repeaters on the collector's and the peak engine's long wires whose new route came
out longer than the 10% margin allowed; the remaining hold endpoint is 1.7 ps short at FF.

Fix
---

The repairs and the detailed route run in two sessions (``9_eco_repair`` and ``9_eco``), so that the router does
not share memory with the routed parasitics, and the margins rise to 20% for slew and capacitance and 10 ps for
hold (``t-eco-3``).
