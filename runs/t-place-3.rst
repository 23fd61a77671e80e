t-place-3: unit fences for the top's placement
==============================================

The placement of ``t-place-2`` packed the peak engine, the APB register file and the collector into the spine and
the channels, and its global route did not clear (``t-groute-1``). ``flow/palawan_thp/place.tcl`` now fences each
unit into a strip for both placement passes and removes the fences before the database is written. The runs below
were taken in turn on the flow of ``ff87527`` with the changes named, 8 threads, against the views of
``p-route-1``. Timing is at SS with ideal clocks and placement parasitics.

First try, fences with the timing-driven mode's own buffers kept. The buffers that the placer adds join no fence,
so it put them in the one region left to it, over the partitions (5,493 buffers named ``u_coll/place*``). The
region diverged and reverted, and the run was stopped after placement:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  350 overflow: 0.193 HPWL: 1660624692
   u_coll/place54947 BUFx3_ASAP7_75t_L 743.613 386.199

Second try, with ``-keep_resize_below_overflow 0``, so that the timing-driven mode only weights nets. Placement
was clean, and repair left -996.3 ps on the input broadcast. The spine register's inverter drove all eight
partitions' ``dist_data`` pins over 730 um unbuffered, with 4.4 ns edges at the far end, because the partitions'
views carry no transition limit and ``repair_design`` saw nothing to repair. The SDC now sets the cells' 320 ps for
every pin (``set_max_transition 320 [current_design]`` in ``constraints/palawan_thp.tcl``). The APB read path
(``apb_paddr`` to ``apb_prdata``, -472.4 ps) ran along the whole 743 um of the south band, so the APB register
file, the command bridge and MBIST got a fence of their own under ``u_part4``, next to the APB pins.

Third try, with both changes. Repair reached -303.9 ps (TNS -152,346 ps), reg2reg +485.7 ps. The worst path ran
from the core reset synchronizer, which the placer had put at (656, 201), to ``u_dist/in_data`` in the west strip.
The tree and its global route on this placement are ``t-cts-3`` and ``t-groute-2``.

Fourth try (the flow as committed with this record). From those runs: the distributor is fenced into the west
strip, the reset synchronizers and pipelines into a fence at the centre of the spine (within about 600 um of every
flop that they reset), the host response registers are left free (they take data from all eight partitions, and
in the east fence they missed by 494.0 ps after the tree), and the peak engine moved into the north strip, beyond
the north row's merge, since the south strip overflowed in global routing. Placement took 740 s, repair 698 s.
Repair reached -633.5 ps (TNS -304,667 ps), reg2reg +367.8 ps, 46,615 cells. The worst paths now run from the
core reset synchronizer and from ``u_part3`` to the free collector registers (``response_data``, ``request``).
The tree on it is ``t-cts-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-2``
     - first try
     - second try
     - third try
     - fourth try
   * - WNS after placement
     - -215.4 ps
     - -544.6 ps
     - -5,924.6 ps (unbuffered)
     - -3,378.8 ps (unbuffered)
     - -6,796.1 ps (unbuffered)
   * - WNS / TNS after repair
     - -139.1 / -364.6 ps
     - not run
     - -996.3 / -1,098,228 ps
     - -303.9 / -152,346 ps
     - -633.5 / -304,667 ps
   * - cells after repair
     - 39,319
     - not run
     - 46,156
     - 45,923
     - 46,615

Fencing has cost setup slack against ``t-place-2`` (-633.5 ps against -139.1 ps after repair), because the units
now sit at the die's edges and their paths to each other and to the partitions are longer. It was taken for
routability, which ``t-groute-3`` judges.
