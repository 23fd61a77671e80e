t-place-4: three tries at the north strip's congestion
======================================================

The one-iteration global route of the scratch placement ``CB`` (``t-groute-5``) left 4,516 gcell edges of
overflow, and the full route of ``t-cts-5`` did not converge (``t-groute-6``). Most of what is left lies in the
north strip: the timing-driven placer puts the peak engine (16,893 cells, 2,593 um2) at the target density into
the west 250 um of the strip's 743 um, next to the distributor, and its own nets take more horizontal tracks
there than the strip's 18 um hold. Three changes to ``flow/palawan_thp/place.tcl`` were tried on the same
netlist and views, each judged by a one-iteration route (8 or 3 threads) of the repaired database:

.. list-table::
   :header-rows: 1

   * - Try
     - Change against ``CB``
     - Peak engine's extent in x
     - WNS after repair (ps)
     - Overflow, one iteration
   * - ``CB``
     - none
     - 37 to 250 um
     - -272.2
     - 4,516
   * - 4a
     - target density 0.70 instead of 0.80, and the reserved-tone table's registers fenced into the west strip
     - 37 to 300 um
     - -271.4
     - 14,214 (17,003 after the tree)
   * - 4b
     - 4a with placement padding of three sites on each peak-engine cell (``set_placement_padding``)
     - 37 to 250 um (global placement ignores the padding)
     - not repaired
     - not routed
   * - 4c
     - the engine's global placement stretched 2.5 times along the strip, in order, before legalization
     - 37 to 557 um
     - -366.3
     - 98,923 (M6 49,561, M2 27,358, M4 21,420)

In 4a the table's 384 wires still turned at the die's south-west corner, now with the APB register file's own
nets, and the overflow there rose from 283 to 1,247 gcell edges; the peak engine's rose from 3,454 to 4,971.
4c shows the cause: stretching the engine along the strip multiplied the length of its horizontal wires without
lowering the number that cross any one column, which is set by the engine's logic and the strip's height. The
peak engine needs more height than the 20 um strip: the next floorplan gives it room across the full height of
a strip (the east strip, 37 um wide and beside the peak ports, holds only the output queue) or a taller north
strip. All three changes were reverted, so the flow places as in ``CB``.
