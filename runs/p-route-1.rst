p-route-1: the partition's clock tree, global routing and first detailed routing
================================================================================

The partition was taken from its placed and repaired database (6_repair, +27.4 ps at SS with ideal clocks)
through the clock tree (``flow/cts.tcl``) and global routing (``flow/groute.tcl``), both repaired at SS and FF,
and then into detailed routing (``flow/droute.tcl``), all at 8 threads. Detailed routing did not finish, so the
partition has no routed database, GDS or views from routing yet.

Clock tree
----------

The SRAM clock pins were taken off before the tree, so that the builder did not put them on a macro tree of
their own, and each was then fed by a BUFx12f of its own from the register tree net that comes nearest to 40 ps
ahead of the mean register arrival. Hanging the pins directly on tree nets had pushed one branch to 470 ps in a
trial.

.. code-block:: text

   built slow: registers 5378, insertion 249.8 to 353.5 ps, skew 103.7, early sinks 8 at 244.9 to 287.2 ps
   built fast: registers 5378, insertion 142.0 to 214.3 ps, skew 72.3, early sinks 8 at 152.5 to 180.0 ps
   built slow: setup wns -147.2 tns -338.3, hold wns -95.8 tns -7540.0
   repaired slow: setup wns -1.6 tns -1.6, hold wns 10.7 tns 0.0
   repaired fast: setup wns 190.5 tns 0.0, hold wns 9.9 tns 0.0

About 120 ps of the insertion is six delay buffers at the root that the builder adds to balance the 32 gated
groups against the free tree, and the skew of 103.7 ps at SS lies between those groups (earliest in
``u_output/u_second``, latest in ``u_precoder/register[13]``). Both are over their shares: the plan gives the
partition 300 ps of insertion and the whole design 100 ps of skew. Hold repair added 3,458 buffers, 2,286 of them
on scan inputs and 1,225 chained ahead of those, because the chains were stitched by location before the tree
and so cross gated groups whose clocks differ by up to 100 ps.

Global routing
--------------

A flat layer adjustment of 0.25 left 91 single overflows (27 on M4, 64 on M6), all on horizontal rows over the
coefficient SRAMs, where pins and straps leave few tracks. With 0.25 on M2 and M3 and 0.15 on M4 to M6 the
overflow was 0.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              573311        182524           31.84%             0 /  0 /  0
   M3              752394        267037           35.49%             0 /  0 /  0
   M4              640043        125443           19.60%             0 /  0 /  0
   M5              724811        108977           15.04%             0 /  0 /  0
   M6              584680        146403           25.04%             0 /  0 /  0
   routed slow: setup wns -277.4 tns -3041.8, hold wns -6.8 tns -6.8
   repaired slow: setup wns -51.3 tns -76.9, hold wns 10.4 tns 0.0
   repaired fast: setup wns 175.1 tns 0.0, hold wns 9.9 tns 0.0

Most of the -277.4 ps came from 41 nets whose slew repair_design then fixed. The two endpoints left at -51.3 ps
are clock-gate enables on gates that sit early in the tree (``coll_ready`` into
``u_output/u_second/u_gate/u_icg/ENA``, 82 ps of setup on a 110 ps slew).

Detailed routing
----------------

The router ran twice from the same global-routed database and was stopped both times, during iteration 1 and
during iteration 3. The counts repeated exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21382.    (iteration 0, 30 minutes)
   [INFO DRT-0199]   Number of violations = 5891.     (iteration 1, 28 minutes)
   [INFO DRT-0199]   Number of violations = 5010.     (iteration 2, 31 minutes)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      124    123      0    535      0     82      0     15      0      1
   Short                0    338     12    180      5     92      0     10      0      0
   eolKeepOut           0   1779      0    366      0    282      0     27      0      0

Iteration 2 removed only 15% of the violations, so this database will not route clean in a reasonable time.
Most are end-of-line keep-outs on M2, the pin-access layer, which global routing let fill to 32% with a derate
of only 0.25. The next run derates M2 more (about 0.5, checked for overflow at global routing), restitches the
scan chains after the tree by clock leaf to remove most of the 3,566 hold buffers, and replaces the six root
delay buffers by an early tap for the gated groups, which also lowers insertion and skew.

The layout picture after global routing (``doc/images/thp_partition.png``) shows the standard cells packed
between and below the coefficient macros, at a local density well above the core's 53%, with the corners beside
the load pair left nearly empty. The next floorplan and placement runs look at that spread as well.

Not run: antenna check on a routed database, fill, GDS, views from routing, and the sign-off command on the
partition's layout.
