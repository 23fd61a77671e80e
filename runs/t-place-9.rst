t-place-9: the collector of 4080510 and the tree with taps
=========================================================

The top on the RTL of ``4080510`` (the grant estimate reads each strip's own grant copy; the output queue's
select without the count), with the tree of ``3deb1b0`` (taps per strip, spine and channel), from synthesis with
``make THREADS=12 TOP_PARTITION= top-groute`` against the final views of ``p-eco-4``. Stage times: placement
8 min, repair 13 min, tree 16 min, global route 20 min (peak 4.4 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-7``
     - ``t-place-8``
     - ``t-place-9``
   * - register-to-register slack after placement, ideal clocks
     - +154.5 ps
     - +134.5 ps
     - +132.8 ps
   * - WNS and TNS after repair, ideal clocks
     - -360.5 ps
     - -586.2 ps
     - -276.7 ps, -76,757 ps
   * - WNS and TNS after the tree, SS
     - -368.7 ps, -169,246 ps
     - -583.8 ps, -182,229 ps
     - -391.6 ps, -180,251 ps
   * - setup after the tree, FF
     - n/a
     - -298.2 ps
     - -66.7 ps
   * - hold after the tree, SS and FF
     - +16.8 ps, +9.6 ps
     - +16.6 ps, +9.4 ps
     - +21.9 ps, +9.3 ps
   * - cells after the tree, SLVT share
     - 48,100, 3.9%
     - 51,188, 4.2%
     - 53,683, 3.9%

The tree, and the same database with the former tree script (``git show 3718753:flow/palawan_thp/cts.tcl``, run
beside the stage at 2 threads into a scratch folder):

.. code-block:: text

                       core_clk at SS              at FF                 after the tree's repair
   taps (3deb1b0)      584.4 to 795.4, mean 628.3  412.6 to 595.8        -391.6 ps, TNS -180,251 ps
   former script       486.5 to 790.2, mean 584.0  348.8 to 617.1        -483.1 ps, TNS -313,083 ps
   partition clock pins 297.0 to 298.8 ps at SS with either; 33 taps

The taps narrow the spread by 93 ps at SS and 83 ps at FF and raise the mean by 44 ps, and the tree's repair
leaves 91 ps less WNS and 42% less TNS. The partition trunk's feed search tried eight points of the root's
balancing chain and kept the clock port, whose 298 ps is the nearest to its target (the register mean less
300 ps).

After the tree the worst paths are inside the peak engine: ``u_peak/request_tone`` -> ``u_peak/pending``
(-391.6 ps), launched at 846 ps and captured at 573 ps, with about 250 ps of hold buffers on the way. Within the
west strip the tree still spreads the engine's registers by 273 ps at SS. The collector's arbitration follows at
-303.1 ps (``g_strip[0].valid_q`` -> ``ready_strip``), against -368.7 ps in ``t-place-7`` and -583.8 ps in
``t-place-8``.

Global route (``8_groute``):

.. code-block:: text

   first route, 20 iterations     overflow 0, 1,466,272 um
   routed slow: setup wns -486.3 tns -101251.9, hold wns -4.6 tns -4.6
   routed fast: setup wns -44.7 tns -68.9, hold wns -47.0 tns -773.9
   repair: 71 design buffers, 76 setup buffers, 3,277 hold buffers
   repaired slow: setup wns -435.8 tns -116013.5, hold wns 1.2 tns 0.0
   repaired fast: setup wns -48.8 tns -60.2, hold wns -61.0 tns -628.6
   second route: 'finished with congestion', overflow 113, all on horizontal edges over the partitions (no capacity),
   nets of u_peak and u_dist

The second route's overflow is the west strip's peak engine and distributor nets taken horizontally over
``u_part0`` and ``u_part4``; the detailed route is left to take them round.

The tree's worst skew in the west strip, read on the tree's database with placement parasitics
(``u_peak/request_tone[10]`` launched at 846.1 ps, ``u_peak/pending[21]`` captured at 573.3 ps): the two
registers hang on neighbouring taps, ``tap_west_4`` and ``tap_west_5``. The root's branch to ``tap_west_4``
carries a chain of the builder's balancing buffers (``delaybuf_181`` to ``delaybuf_187``) of which two take 90.1
and 86.8 ps each, on wires of 34 and 37 fF, and two wire repeaters another 100 ps; the branch to ``tap_west_5``
has seven balancing buffers of 16 ps each and reaches the tap at 433 ps against 718 ps. The balancing chain was
laid over a partition and moved off it, so its wires run far from the straight line that the builder balanced.
A trunk from the port to the taps, built and balanced by the flow itself as the partitions' trunk is, would
leave the builder only the trees below the taps.
