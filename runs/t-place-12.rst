t-place-12: the grant registers at the strips' east ends
=======================================================

``t-place-11`` with one more pair of placement fences: each strip's grant registers (``ready_strip``,
``request_q``, ``last_grant``, the grant copy) and its estimate, with the logic in front of the registers, sit in
the last 60 um of the strip's band by the partitions, next to the queue in the east strip. The loop from the
valid flags and the queue's count through the estimate to the grants then stays at the east end, and the
grants to the far partitions and their requests take the whole cycle for the strip's length. From placement
with ``make THREADS=5 TOP_PARTITION= top-groute``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-11``
     - ``t-place-12``
   * - after the tree's repair, SS (TNS)
     - -352.4 ps (-4,100 ps)
     - -79.8 ps (-707 ps)
   * - setup after the tree, FF
     - -70.8 ps
     - +165.6 ps
   * - hold after the tree's repair, SS and FF
     - +9.6 ps, +8.7 ps
     - +7.9 ps, +6.0 ps
   * - core_clk registers after the tree, SS
     - 586.0 to 661.1 ps
     - 597.7 to 660.9 ps
   * - first global route, SS (TNS); hold at FF
     - -305.3 ps (-23,118 ps); -51.1 ps
     - -242.9 ps (-30,040 ps); -13.0 ps
   * - after the global route's repair, SS (TNS); hold at FF
     - -195.8 ps (-6,826 ps); -26.1 ps
     - -118.7 ps (-3,907 ps); -0.6 ps
   * - hold buffers of the global route's repair
     - 3,653
     - 3,842
   * - second global route, overflowed gcells
     - not kept (``t-place-10``: about 90)
     - 10

The grant loop no longer fails after the tree. The detailed route of this database is ``t-route-5``.
