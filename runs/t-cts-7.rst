t-cts-7: top taps balanced to the partition's own register arrival (rejected)
============================================================================

The clock tree of ``t-place-18`` built again with the target of the top's core_clk taps taken from the
partition's views: the mean arrival of the partition's registers behind its clock pin at SS, which the slow view
session of ``p-eco-7`` now writes (``thp_partition_clock.txt``, 195.9 ps), in place of the fixed 300 ps of the
older partition tree (``make top-route TOP_PARTITION= THREADS=7``, stopped in global route).

.. code-block:: text

   partition registers behind their clock pin: 195.9 ps
   partition clock pins: 243.9 to 245.4 ps
   core_clk taps: 325.6 to 689.3 ps before, 430.4 to 689.3 ps after, target 440.5 ps
   built slow core_clk: registers 3520, insertion 432.0 to 697.0 ps, mean 541.3
   built slow: setup wns -361.5 tns -43138.6, hold wns -220.6 tns -31923.2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-18`` (lead 300 ps)
     - ``t-cts-7`` (lead 195.9 ps)
   * - tap target at SS
     - 546 ps
     - 440.5 ps
   * - top registers at SS
     - 520.5 to 580.3 ps
     - 432.0 to 697.0 ps
   * - after the tree, before its repair: SS setup; hold
     - -361.7 ps (TNS -2,922 ps); -42.4 ps
     - -361.5 ps (TNS -43,139 ps); -220.6 ps

The balancing only adds delay. The taps whose registers sit behind a clock gate in a long strip arrive at up to
689 ps even from the hub, so with the lower target the other taps were brought to 440 ps and the top's own
registers spread over 265 ps. The flow goes back to the 300 ps lead, which the taps meet within 60 ps, and the
partition's lead is read and reported only. Meeting the partition's arrival needs the gated taps' subtrees cut
by about 150 ps first, for example with the clock gates cloned to their leaf clusters as in the partition.
