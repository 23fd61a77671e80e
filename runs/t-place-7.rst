t-place-7: the top without the spine copy
=========================================

``t-place-6`` showed that the spine register's copy for the east partitions doubled the horizontal wires in the
west half of the spine. Commit ``171ac9a`` takes the copy out of the RTL and its fence out of
``flow/palawan_thp/place.tcl``. The reset copies, the per-row response registers and the reserved-tone table as a
unit of its own stay. The flow ran from synthesis with ``make THREADS=6 TOP_PARTITION= top-groute`` against the
final views of ``p-eco-4``, and the tree's database was judged by a five-iteration scratch route
(``build/lead/grtn.tcl``, 4 threads) while the global-route stage ran.

The table settled in the west strip at x 10 to 35 um and y 22 to 115 um, between the peak engine (y 15 to 199 um)
and the distributor (y 16 to 240 um). The rest of the APB register file stays in the south strip under
``u_part4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-5`` / ``t-cts-6``
     - ``t-place-6``
     - ``t-place-7``
   * - register-to-register slack after placement, ideal clocks
     - +255.2 ps
     - +86.7 ps
     - +154.5 ps
   * - WNS after repair
     - -337.1 ps
     - -348.5 ps
     - -360.5 ps
   * - WNS and TNS after the tree, SS
     - -395.1 ps, -388,894 ps
     - -319.5 ps, -156,132 ps
     - -368.7 ps, -169,246 ps
   * - hold after the tree, SS and FF
     - +17.5 ps, +7.7 ps
     - +11.1 ps, +8.7 ps
     - +16.8 ps, +9.6 ps
   * - overflow after a five-iteration route of the tree
     - 684 (``t-place-5``)
     - 2,471
     - 6 (M6 5, M7 1)
   * - cells after the tree, SLVT share
     - 48,472
     - 50,055, 3.4%
     - 48,100, 3.9%

The global-route stage's first route (20 iterations, 2 min 51 s) ends with no overflow, against 17 in
``t-groute-10``:

.. code-block:: text

   first route, 20 iterations     overflow 0, 1,386,498 um
   routed slow: setup wns -373.7 tns -76533.6, hold wns 6.9 tns 0.0
   routed fast: setup wns 63.7 tns 0.0, hold wns -21.9 tns -465.4

``t-groute-10`` read -406.2 ps (TNS -424,025 ps) at SS and -79.0 ps hold at FF at the same point.

The stage's repair then inserted 61 design buffers, 56 setup buffers (143 cells resized, 3 cloned) and 3,162 hold
buffers, and the second route again ends with no overflow (11 minutes for the stage, 4.0 GB):

.. code-block:: text

   repaired slow: setup wns -344.8 tns -166014.2, hold wns 9.6 tns 0.0
   repaired fast: setup wns -18.0 tns -40.8, hold wns -24.7 tns -341.6

The five-iteration route of ``t-place-5`` left 684 gcell edges of overflow, most of it at the south-west corner.
With the table beside its readers the same route leaves 6, and the corner holds none.

Every failing path after the tree in the stage's report is the collector's arbitration: from
``u_coll/g_strip[0].ready_strip[1]`` beside ``u_part1`` through ``transfer`` and the strip's valid flag to the
output queue's count at the east edge and back to ``last_grant`` and ``ready_strip`` (-368.7 ps), and from
``g_strip[0].valid_q`` to the output queue's entries (-274.2 ps). The grant of a strip depends on the queue's
count in the same cycle, so the path crosses the die twice. The stage's report lists its 40 worst paths only, so
whether the spine register still misses at the east partitions' inputs (-312 ps in ``t-route-1``) was not read from
this database.

Next
----

The collector's grant needs the strip's free flag from a register beside the strip (for example a registered
``strip_free_next``, with the queue's room counted one tone deeper), which is an RTL change with this run as its
reason. No detailed route of this database had finished when this record was written.
