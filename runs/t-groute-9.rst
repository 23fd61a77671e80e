t-groute-9 and t-cts-6: the top's global route, and a clock branch across a partition
======================================================================================

t-groute-9
----------

The top's flow from placement on, with the peak engine in the west strip (``t-place-5``) and a new global-route
stage (``flow/palawan_thp/groute.tcl``): a first route of 20 congestion iterations, repair on placement
parasitics without incremental routing, and a second full route of 20 iterations. ``make THREADS=6`` for
placement, repair and the tree, which reproduced the scratch figures of ``t-place-5`` exactly.

The incremental mode was dropped after ``t-groute-8``: with ``-allow_congestion`` on ``-start_incremental`` the
router kept the overflow inside repair, and repair_design passed, but setup repair then made no step in 25
minutes, since each change reroutes the changed nets with their congestion iterations.

.. code-block:: text

   first route, 20 iterations     overflow 350 gcell edges             (M6, M4)
   routed slow: setup wns -612.7 tns -656563.9, hold wns -1.2 tns -1.7
   routed fast: setup wns -135.4 tns -710.6, hold wns -60.2 tns -1922.3
   repair_design                  98 buffers on 98 slew violations
   repair_timing -setup           797 resized (718 Vt swaps), 22 buffers, 7 clones; -377.5 ps on placement parasitics
   repair_hold 20                 2,904 hold buffers
   repaired slow: setup wns -556.0 tns -648595.7, hold wns -109.1 tns -3049.0
   repaired fast: setup wns -124.0 tns -893.0, hold wns -172.5 tns -12922.1
   8_groute: 1103 s, peak 4.1 GB

Hold after the second route was far worse than the placement estimate that repair had worked to. A scratch
session on the stage's database (global route again, then ``report_checks -path_delay min`` at FF) read the
cause: the worst hold paths (-179.0 ps) end at the west strip's registers, whose clock arrives through

.. code-block:: text

     1   79.0   13.0   36.0  406.7 ^ max_length55578/Y (BUFx16f_ASAP7_75t_SL)
     6   35.1   49.8  283.5  690.2 ^ wire55576/Y (BUFx16f_ASAP7_75t_SL)

``max_length55578`` sits in the channel east of ``u_part4`` at (223.2, 92.1 um) and ``wire55576`` in the west
strip at (34.8, 92.1 um): the tree builder's wire repair buffered the branch on the straight line across
``u_part4``, where M4 and M6 have no capacity, and the route took it round the partition unbuffered (283.5 ps).
The same net held 312 of the 341 gcell edges of overflow in ``t-place-5``. The builder's repeater had been put
over the partition and legalized sideways into the channel, since the tree stage moved cells off the partitions
only after its repairs.

The stage's database went on to detailed routing (``make THREADS=8 top-route``, then limited to 15 iterations)
as the first pass's fallback. Its router started from 42,048 violations and cleared them slowly:

.. code-block:: text

   iteration    0       1       2
   violations   42,048  20,533  19,818      (18, 25 and 25 minutes at 8 threads)

It was stopped in its fourth iteration, with no database written, once the corrected tree below had been
routed globally; at that pace fifteen iterations would have taken about five hours.

t-cts-6
-------

``flow/palawan_thp/cts.tcl`` now moves the builder's buffers off the partitions to the nearer strip right after
``clock_tree_synthesis`` (``snap_off_partitions``, 62 cells), as it already did after the gate copies and the
repairs, and then calls a new check, ``detour_clock_nets`` in ``flow/palawan_thp/legalize.tcl``, that routes
any clock branch still crossing a partition horizontally round its nearer edge with two tree buffers. On a
copy of the stage's ``6_repair`` database, at 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - tree of t-groute-9
     - t-cts-6
   * - register insertion at SS, built
     - 516.9 to 809.6 ps, mean 606.7
     - 529.5 to 813.3 ps, mean 623.6
   * - partition clock pins at SS
     - 323.1 to 324.9 ps
     - 301.1 to 302.8 ps
   * - setup and hold at SS after the tree's repair
     - -433.3 ps, +24.6 ps
     - -395.1 ps, +17.5 ps
   * - setup and hold at FF
     - -111.7 ps, +10.0 ps
     - -68.2 ps, +7.7 ps
   * - overflow, 20 iterations, scratch route of the tree's database
     - 341 (312 on the crossing branch)
     - 24
   * - clock branches detoured
     - n/a
     - 0 (none left after the move)

The 24 edges left lie at the south-west corner on the host command bus. The tree itself is still far from the
specification: its registers' insertion spreads over 284 ps and reaches 813 ps (at most 600), which the tree's
own trunk with taps per strip is meant to fix.
