t-groute-10: why the partition's M6 obstruction blocks M7
==========================================================

``t-groute-3`` found that the global router takes the abstract's M6 obstruction as a blockage of M7 as well, and
the top has since read a copy of the abstract without it (``flow/palawan_thp/abstract.py``), which the sign-off
command's macro check reports as a difference from the partition's LEF. The router's source is not installed
(``/opt/orfs/tools/install/OpenROAD`` holds the binary only), so the behaviour was measured.

Small case
----------

A 300 x 300 um block with one partition instance in the middle and a net from the south edge to the north edge
across it, read with variants of the partition's abstract, one congestion iteration (``global_route -verbose``,
resources as the router reports them; without the partition M7 has 2,461,200):

.. list-table::
   :header-rows: 1

   * - Abstract, top routing layer
     - M6 resources
     - M7 resources
     - net crosses on M7
   * - as written (M1 to M6), M7
     - 1,591,026
     - 1,591,373
     - no
   * - M6 obstruction only, M7
     - 1,592,557
     - 1,591,373
     - no
   * - M5 obstruction only, M7
     - 1,906,146
     - 2,461,200
     - n/a
   * - M5 obstruction only, M6
     - 1,591,026
     - n/a
     - n/a
   * - without M6 (the copy), M7
     - 1,906,146
     - 2,461,200
     - yes
   * - the copy, with an M6 obstruction of the top's own, M7
     - 1,591,650
     - 2,461,200
     - yes
   * - as written, M8 (or M9)
     - 1,591,026
     - 1,981,997
     - yes
   * - as written, M8 with its adjustment at 1.0
     - 1,591,026
     - 1,981,997
     - yes
   * - real shapes (``write_abstract_lef`` without bloat), M7
     - 1,849,131
     - 1,906,137
     - no, it goes round on M5
   * - real shapes, M8
     - 1,849,131
     - 2,154,569
     - yes

An obstruction of a block instance takes capacity from the routing layer above it as well: all of it over the
obstruction when that layer is the top routing layer, and about half (55% for M7, 64% for M6) when a layer lies
above. An obstruction of the top's own (``odb::dbObstruction_create``) takes nothing from the layer above. The
partition's real M6 shapes, straps every 5.4 um across its width, block M7 in every gcell row they touch, so an
abstract written from them leaves no M7 path across either.

Top
---

The global route of ``t-route-4``'s tree database with the abstract's M6 obstruction restored on the master, the
top's own M6 obstructions removed, signals allowed to M8 and M8's adjustment at 1.0 (20 congestion iterations,
2 threads, 9 min 34 s):

.. code-block:: text

   Layer     Direction    Original      Derated      Reduction (%)
   M7         Vertical      4581026      3473817          24.17%
   M8         Horizontal    6178418            0         100.00%

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1647045        189924           11.53%             3 /  0 / 949
   M7             3473817        240292            6.92%             1 /  1 /  3
   Total         14505057       2437358           16.80%            10 /  1 / 1158

The flow's own route of the same database with the copy reached 6,264,181 M7 resources and no overflow, with
1,434,423 um of wire against 1,514,146 um here.

Conclusion
----------

Neither the partition's abstract settings nor the top's routing setup gives M7 its capacity over the partitions
with the abstract as written: bloated or real M6 shapes both block M7, and a higher top layer gives back only
about half of it, leaves 1,158 gcell edges of overflow on the top and would declare M8 a signal layer in a
block whose M8 carries power only. The top keeps the copy of the abstract and its own M6 obstruction, and the
macro check's difference stays in ``signoff/pending`` with this record as its evidence.
