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
row's responses from ``u_part1`` into ``u_coll/response_data`` (-478.6 ps).

Sign-off
--------

``signoff run -j 8 --record signoff/palawan_thp.toml`` on this database with the final partition of ``p-eco-4``
(1 h 26 min): ``SIGNOFF FAIL``, 19 checks passed; failed gatesim, crossings, macros, routing, drc, lvs, slack,
clocks and electrical; open levels (the partition's own run is OPEN).

.. code-block:: text

   slack       setup -505.3 ps at SS (3,652 of 10,597 endpoints), u_part1/coll_data[10] to u_coll/response_data[10]
               hold -9.4 ps SS, -64.4 ps FF (290 endpoints); tone_in_ready output setup -52.8 ps
   electrical  slew over 0.32 ns at 1,667 pins at SS, up to 0.81 ns
   clocks      port register skew 97.2 ps at SS (620 of 966), clock slew 113.1 ps at TT at 5 pins
   lvs         115 shorts;  routing: the router's violations;  drc: M4.S.2 456, M5.S.2 122, V4 89, ...
   macros      the abstract that the layout read lacks the partition's M6 obstruction (flow/palawan_thp/abstract.py)
   ir          passes: VDD 2.17%, VSS 1.92% (with ideal supplies on the 114 M9 pin shapes of each rail)
   gatesim     the host test read a never-written SRAM word and expected 0; fails with random initial values
   crossings   scan data into the partitions' chains had no entry

The last two were mended after the run (``scripts/gen_cases.py`` writes the word first; a static crossing entry
for the scan data in func and mbist), and pass in runs of their own on the same netlists: bench and gatesim 24 of
24, crossings 11 of 11. The others stand in ``signoff/pending``.

Own checks on this database and the partition's: scan shift passes through all 52 chains of the top and the six
of the partition (104 and 12 items); SLVT 6.4% and 0.3%; flat timing across both levels with each instance's
SPEF: setup -510.3 ps SS and -190.5 ps FF, hold -113.6 ps SS and -167.7 ps FF in func and mbist. In shift the
flat check reads -4,995.6 ps, from ``test_mode`` to the APB register file's clock gates: the check leaves
``test_mode`` free in shift so that gated registers are timed, and so times the static test select as a
core_clk input into apb_clk gates; that is the check's weakness, not a path of the design, and the check is to
hold ``test_mode`` at 1 on those gates' enables instead. Since commit ``07456c4`` the check holds ``test_mode`` at 1 in
``shift`` and reads +336.7 ps at SS and +653.8 ps at FF on this database. The clock check across both levels: core_clk insertion
up to 885.4 ps at SS (682.3 ps at FF) and skew 402.4 ps (348.1 ps), from the partitions' SRAM clock pins at
483 ps to the top's west-strip registers; 18 of 36 items fail. The IR split: VDD 3.151% (0.980% + 2.170%, at most
3.0%) fails, VSS 2.598% passes.

Next
----

The routing hotspots call for room at the south-west corner (the APB register file's table away from the
corner, a lower density in the fences) and for the host response and-or to spread along the south strip. The top's timing calls for a reset tree with a register per strip and a response
register per row (RTL), and a tree with its own trunk and taps per strip (insertion now 530 to 813 ps).
