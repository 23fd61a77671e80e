t-place-6: the top after its RTL changes for t-route-1
=====================================================

The sign-off run of ``t-route-1`` failed setup at 3,652 endpoints. By start and end point, 2,500 of them came from
the core reset synchronizer at the centre of the die (``u_control/u_reset/u_core_rst_sync/chain[2]``) into every
unit of the strips, down to -489 ps, 72 from the partitions' response words into ``u_coll/response_data`` (-505
ps), and 400 from the distributor's spine register in the west strip into the east partitions' ``dist_data``
(-312 ps). The route left 6,452 of its 9,147 violations in the south-west corner, where the reserved-tone table
of the APB register file turned its 416 wires into the west strip towards the distributor and the peak engine.

Changes
-------

The RTL changes of commit ``cec269b`` are listed with their reasons in the specification's RTL freeze section:

- ``thp_reset_copy``: a flop that registers the synchronizer's second stage, so that it equals the synchronized
  reset in every cycle. The distributor, the peak engine, each strip of the collector, each output queue entry,
  the response register and the spine copy take their reset from one of their own.
- Each row's host responses are registered in its strip (``g_strip[*].response_q``) before the and-or of the two
  rows. A response reaches the command bridge one cycle later.
- ``thp_spine_register``: a copy of the spine register that drives partitions 2, 3, 6 and 7, fenced at the centre
  of the spine.
- ``thp_tone_table``: the reserved-tone table with its duplicate check and read port, fenced in the west strip.

``flow/palawan_thp/place.tcl`` assigns the new units to their fences. The flow ran from synthesis through the
global-route stage with ``make THREADS=6 TOP_PARTITION= top-groute``, against the final views of ``p-eco-4``
(``t-route-1`` read the global-routed ones).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-cts-6`` / ``t-groute-10``
     - ``t-place-6``
   * - register-to-register slack after placement, ideal clocks
     - +255.2 ps (``t-place-5``)
     - +86.7 ps
   * - WNS after repair
     - -337.1 ps (``t-place-5``)
     - -348.5 ps
   * - WNS and TNS after the tree, SS
     - -395.1 ps, -388,894 ps
     - -319.5 ps, -156,132 ps
   * - hold after the tree, SS and FF
     - +17.5 ps, +7.7 ps
     - +11.1 ps, +8.7 ps
   * - first route of the global-route stage (20 iterations), overflow
     - 17 gcell edges
     - 4,014 (M6 2,831, M2 498, M4 451)
   * - routed estimate before repair, SS
     - -406.2 ps
     - -727.2 ps, hold -250.9 ps (FF -280.3 ps)

No reset or response path is among the failing ones after the tree. What fails is the collector's arbitration,
from ``u_coll/g_strip[0].ready_strip[0]`` beside ``u_part0`` through ``transfer``, the strip's valid flag and the
output queue's count at the east edge back to ``last_grant`` and ``ready_strip`` in the north strip (-319.5 ps, a
path that crosses the die twice), and the tone input's parity into the spine copy at the centre (-246.7 ps).

A five-iteration scratch route of the tree's database (``build/lead/grtn.tcl``) put the overflow where the spine
copy added wires:

.. code-block:: text

   over the partitions' edges   horizontal  1,823
   spine                        horizontal    532
   west strip                   horizontal     37
   nets most often in overflowed gcells: u_dist/u_far_spine/net* 4,972, dist_data 687, u_dist/data_next 458

The copy takes ``data_next`` from the distributor in the west strip, so the west half of the spine now carries
two 204-bit buses (the copy's inputs and ``dist_data`` to partitions 0, 1, 4 and 5) where it carried one, and the
repair buffers of the copy's inputs sit along the partitions' edges. The south-west corner and the table no longer
appear among the overflowed gcells.

Next
----

The spine copy must not double the west half of the spine. Its inputs can take the north or south strip instead
(a fence for its input buffers there), or the copy can move from the spine centre onto the channel between the
two columns of each row. The collector's arbitration needs the grant decision beside the output queue or a
registered ``strip_take``. The detailed route was not started on this database, because the global route has
overflow and the routed estimate misses setup by 727 ps. The global-route stage was stopped after its first route,
and the copy was taken out of the RTL (``t-place-7``).
