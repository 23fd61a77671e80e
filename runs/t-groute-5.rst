t-groute-5: repeaters beside the partitions, and the spine's width
==================================================================

Four scratch placements of the top, each taken through ``flow/palawan_thp/place.tcl`` and timing repair and then
through one global-route iteration with the flow's layer adjustments (3 or 4 threads, about 3 minutes each). The
partition's views for these runs were written from its repaired placement (``PARTITION_VIEW_STAGE=6_repair``,
before its clock tree), so their timing is not the top's; only the routing figures are compared.

.. list-table::
   :header-rows: 1

   * - Try
     - Spine
     - Repeaters
     - Overflow after one iteration (gcell edges)
     - WNS after repair (ps)
   * - A
     - 10.26 um
     - as repair placed them
     - 123,320 (M6 83,552, M4 27,089, M2 12,251)
     - -442.6
   * - B
     - 12.15 um
     - as repair placed them
     - 85,836 (M6 54,740, M4 21,382, M2 9,310)
     - -403.2
   * - C
     - 10.26 um
     - moved off the partitions at the same x
     - 14,863 (M6 8,001, M2 3,581, M4 2,788)
     - -251.3
   * - CB
     - 12.15 um
     - moved off the partitions at the same x
     - 4,516 (M2 1,720, M6 1,580, M4 803)
     - -272.2

All four keep the host response register and its and-or in a fence of their own in the south strip, and each
row's link requests beside its merge (``flow/palawan_thp/place.tcl``). In A the spine still held about 3,300
repeaters (1,559 on collector nets, 1,347 at the top level, 359 on peak-engine nets), and 12,311 of the 14,307
overflowed gcells in the congestion report lay over the partitions, 12,259 of them with no horizontal capacity.

Diagnosis
---------

The overflowed nets over the partitions were repeater chains whose links run sideways across a partition, for
example (placed locations, um):

.. code-block:: text

   u_coll/net61973  wire61978/Y (404,114)  ->  _8047_/B1 (469,15)
   u_coll/net62301  wire62306/Y (464,200)  ->  wire62305/A (406,114)
   net59133         wire59138/Y (409,94)   ->  wire59137/A (591,72)
   net63814         wire63819/Y (780,256)  ->  wire63818/A (599,257)

Repair puts each repeater on the straight wire between its pins, over the partition, and detailed placement
then moves it to the nearest free site. Over a partition that is most often a vertical channel tens of microns
to the side (x about 404 to 409 and 591 to 599 above), and the links to it then need horizontal tracks where the
partition blocks M2, M4 and M6.

Fix
---

``flow/palawan_thp/legalize.tcl`` moves every cell that lies over a partition, after each repair and before
detailed placement, up or down at the same x into the strip or spine beside the partition's nearer horizontal
edge. The top now repairs in ``flow/palawan_thp/repair.tcl`` (two design passes, since the moves lengthen some
links, then timing), and its tree and global-route scripts call the same step after their repairs. In C 11,805
cells were moved after the first design pass and 467 after the second, and the vertical crossings moved to M7
(usage 4.1% to 11.2%).

The spine is widened to 11.8 um (a gap of 11.88 um after rounding to rows, within the 12 um limit on
channels; the 12.15 um of B and CB would exceed it), and the west and east strips to 37 um, so that the die
stays twice as wide as tall. What remains in CB lies mostly in the north strip, on the peak engine's nets
(27,241 entries of its nets in the congestion report).
