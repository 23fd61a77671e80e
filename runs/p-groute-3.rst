p-groute-3: the conveyor RTL with the partition's new tree and grid
==================================================================

The partition RTL of ``p-groute-2`` (acknowledge and drop on the output link, credit by column, four copies of the
host read select) with the clock tree of ``p-cts-1`` (clock gates at the leaves, SRAM clock pins on branches of
their own, a buffer at the clock pin) and the M5 straps in the gaps between the coefficient pairs. From the power
grid on, with ``make partition-views PARTITION_VIEW_STAGE=8_groute THREADS=6``. The figures are the flow's own
reports (``7_cts.log``, ``8_groute.log``), from the partition's clock pin alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p-groute-2`` (tree of ``p-eco-4``)
     - ``p-groute-3``
   * - register clock arrival after the tree, SS
     - 295.2 to 352.7 ps, skew 57.4 ps
     - 196.4 to 226.7 ps, skew 30.3 ps
   * - register clock arrival after the tree, FF
     - 162.9 to 197.3 ps, skew 34.5 ps
     - 122.1 to 138.6 ps, skew 16.4 ps
   * - SRAM clock pins after the tree, SS
     - 201.0 to 309.2 ps
     - 198.8 to 208.6 ps
   * - after the tree's repair, SS; hold at SS and FF
     - +2.5 ps
     - +18.0 ps; +10.3 ps, +9.8 ps
   * - global route, SS; hold at FF
     - -12.2 ps; -5.1 ps
     - +0.7 ps; +1.5 ps
   * - after the global route's repair, SS; hold at SS and FF
     - +17.6 ps; +38.8 ps, +19.4 ps
     - +6.5 ps; +29.4 ps, +19.8 ps
   * - global route overflow
     - 0
     - 0

The tree and the grid, proven on the RTL of ``p-eco-4`` through detailed route, ECO and sign-off in
``runs/p-route-3.rst``, carry over to the conveyor RTL at global route. The database has not been routed in
detail.
