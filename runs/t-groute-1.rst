t-groute-1: first global route of the top, stopped
==================================================

The top's global-route stage (``flow/groute.tcl``, 12 threads) was started on the database of ``t-cts-2``, with
the layer adjustments of the partition (0.25 on M2 and M3, 0.15 on M4 to M7) and 30 congestion iterations. Overflow
remained after the first pass, and the router was still in its extra iterations 35 minutes later (iteration 14 of
30, each slower than the last). It was stopped there. A scratch run of the same route with 5 congestion
iterations stayed in overflow as well. After 40 minutes it had gone through ten rounds, and between rounds it took
the non-default rule off 53 clock nets to make room, among them ``core_clk``, ``clknet_0_core_clk_regs`` and the
trunk's source ``delaynet_57_core_clk``:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_57_core_clk

No congestion map was written, because both runs were stopped before their end. The placement of ``t-place-2``
puts most of the top's cells in the spine and the channels at a target density of 0.8, while the north and south
strips hold few (``doc/images/palawan_thp.png``). Over the partitions only M7 is free for the top's signals. The
spine (10 um) carries the input broadcast to all eight partitions, the peak engine and the distributor. The next
placement needs the units in the strips that the floorplan assigns to them (APB, MBIST and the peak engine in the
south strip, the collector's merge registers in the north and south strips) by region fences, and a density
between 0.6 and 0.8. Detailed routing waits for a global route without overflow and timing near closure.
