t-groute-10 and t-route-1: the top's first routed database and GDS
==================================================================

The tree of ``t-cts-6`` (its buffers moved off the partitions, ``flow/palawan_thp/cts.tcl``) through the global
route stage of ``t-groute-9`` and a detailed route limited to five iterations (``-droute_end_iter 4``,
``flow/palawan_thp/droute.tcl``), then fill and GDS with the final partition of ``p-eco-4``. Placement, repair,
tree and global route ran at 6 threads, the detailed route at 14; the same databases come from
``make THREADS=6 top-groute`` and ``make THREADS=14 top-route top-gds``. The partition's views that the layout
read are those of its global route (``PARTITION_VIEW_STAGE=8_groute``); sign-off reads the final ones.

t-groute-10
-----------

.. code-block:: text

   first route, 20 iterations     overflow 17 gcell edges
   routed slow: setup wns -406.2 tns -424024.9, hold wns -38.3 tns -269.4
   routed fast: setup wns -115.5 tns -248.8, hold wns -79.0 tns -2814.1
   repair_design                  85 buffers on 85 nets
   repair_timing -setup           74 buffers, 1,048 resized (723 Vt swaps)
   repair_hold 20                 2,885 hold buffers
   cells moved off the partitions 64
   repaired slow: setup wns -341.6 tns -502142.7, hold wns -20.9 tns -223.8
   repaired fast: setup wns -12.4 tns -166.9, hold wns -70.4 tns -2244.3

Against ``t-groute-9`` (the same placement, the tree's buffers legalized sideways): first-route overflow 350 ->
17, routed setup -612.7 -> -406.2 ps, hold at FF after repair -172.5 -> -70.4 ps. The hold left at FF is what
repair on placement parasitics does not see once the nets are routed.

t-route-1
---------

.. code-block:: text

   iteration    0       1       2       3       4
   violations   41,597  19,665  18,975  10,399  9,147       (about 10 minutes each at 14 threads)
   total wire length 1,529,725 um; 55 minutes; peak 10.4 GB

   violation type        count
   Lef58EolKeepOut       3,793
   Short                 2,963
   Lef58SpacingEndOfLine   842
   Metal Spacing           777
   Lef58CutSpacingTable    606
   Cut Short                94
   Recheck                  71
   Corner Spacing            1

The violations are local, not spread: by the report's boxes, 6,434 lie in the south strip and 2,440 in the west
strip, and in 50 um squares 6,452 fall in the die's south-west corner (x 0 to 50 um, y 0 to 50 um), 1,687 at
x 450 to 500 um along the south edge, and 605 at x 50 to 100 um; the spine, the channels and the north strip
hold 19. By layer: M3 2,811, M2 2,629, M4 2,162. The nets named in the south-west corner's violations are
mostly the APB register file's own (5,450 mentions), the distributor's (2,346), the reserved-tone table's
(2,162) and the host command bus (549); the peak engine's own nets appear 365 times. There the register file's
table sits at the end of the south strip and every wire of the table and the command bus turns into the west
strip. The nets of the square at x 450 um are the collector's (2,951 mentions, and 182 of ``coll_data``): the
host response register's and-or in the south strip. The placement density of 0.80 inside the fences packs
both.

Timing of the routed database with its own extraction (the stage's report, SS and FF in one session):

.. code-block:: text

   setup SS -488.9 ps (TNS -650,716 ps), FF -190.5 ps
   hold  SS   -9.4 ps, FF -69.0 ps (TNS -8,338 ps)
   cells 51,538 (with the eight partitions), SLVT 6.4%

The worst setup paths are the two of ``t-place-5``: the synchronous reset from
``u_control/u_reset/u_core_rst_sync/chain[2]`` into the north row's merge registers (-488.9 ps), and the north
row's responses from ``u_part1`` into ``u_coll/response_data`` (-478.6 ps). The sign-off run on this database
is recorded in ``runs/signoff.csv``.

Next
----

The routing hotspots call for room at the south-west corner (the APB register file's table away from the
corner, a lower density in the fences) and for the host response and-or to spread along the south strip. The top's timing calls for a reset tree with a register per strip and a response
register per row (RTL), and a tree with its own trunk and taps per strip (insertion now 530 to 813 ps).
