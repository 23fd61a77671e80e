t-place-2: top placement against the routed partition views
============================================================

The top was placed and repaired again (commit ``96abb7e``) against the partition views of ``p-route-1``, which are
written from the routed partition with its clock tree propagated. Every arc of those views carries the
partition's own tree, about 300 ps at SS, where the earlier views (``t-repair-4``) had ideal clocks.

First try, with the flow of ``t-repair-4`` (routability-driven placement at a target density of 0.60, the top's
own utilization). The routability mode read most tiles as overflowed, because the partitions block M1 to M6 over
77% of the die, and it inflated cells and reverted to its snapshot twelve times (2,384 s). The units ended up
spread over every strip and channel, and the APB read path ran to a cell in the channel between ``u_part2`` and
``u_part3``:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 778501 (76.51%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
   u_control/u_apb_regs/_5151_/B   591.2  279.7
   -762.8   slack (VIOLATED)       apb_pwdata[4] to apb_pslverr

Second try, with ``flow/palawan_thp/place.tcl``: the same script, timing-driven only, at a target density of
0.80, and an ideal latency of -290 ps on the partitions' clock pins in the SDC until the tree is built, since the
tree brings those pins that much ahead of the top's flops.

.. list-table::
   :header-rows: 1

   * - Figure at SS, ideal clocks
     - First try
     - Second try
   * - placement time
     - 2,384 s
     - 883 s
   * - WNS / TNS after placement
     - -3,685.1 / -587,475 ps
     - -215.4 / -2,111 ps
   * - WNS / TNS after repair
     - -762.8 / -67,912 ps
     - -139.1 / -364.6 ps
   * - register to register after repair
     - -53.0 ps
     - +382.7 ps
   * - cells after repair
     - 45,157
     - 39,319

The remaining -139.1 ps are top-to-partition inputs (``u_coll`` ready to ``u_part3/coll_ready``), where the
view's ``macro clock tree delay`` of -193.8 ps is taken off the required time. The south and north strips now
hold few cells, and the spine most of them; whether the spine routes is judged in ``t-route-1``.
