t-route-2: detailed route of t-place-7
======================================

The global-route stage of ``t-place-7`` (RTL of ``171ac9a``) ended with no overflow, so the detailed route was run
on it as the flow gives it (``flow/palawan_thp/droute.tcl``, five iterations) at 14 threads, directly with
``flow/openroad.sh`` in the top's build folder. Fill, GDS and sign-off were not run on this database.

.. code-block:: text

   iteration    0       1       2       3       4
   violations   30,939  9,146   8,973   1,373   488        (37 minutes at 14 threads, peak 10.7 GB)

   violation type        count
   Short                   337
   Metal Spacing            73
   Lef58EolKeepOut          36
   Recheck                  29
   Lef58SpacingEndOfLine     9
   Lef58CutSpacingTable      4

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-route-1``
     - ``t-route-2``
   * - violations after five iterations
     - 9,147
     - 488
   * - setup at SS, extracted (TNS)
     - -488.9 ps (-650,716 ps)
     - -318.2 ps (-131,704 ps)
   * - setup at FF, extracted
     - -190.5 ps
     - -21.9 ps
   * - hold at SS and FF, extracted
     - -9.4 ps, -69.0 ps (TNS -8,338 ps)
     - -16.8 ps, -99.9 ps (TNS -7,629 ps)
   * - cells, SLVT share
     - 51,538, 6.4%
     - 51,382, 3.9%

By 50 um squares of the report's boxes, 272 of the 488 violations lie at x 0 to 50 um and y 50 to 200 um, the
part of the west strip that the peak engine, the distributor and the reserved-tone table share. The south-west
square (x 0 to 50 um, y 0 to 50 um) holds fewer than 27, against 6,452 in ``t-route-1``.

The worst setup paths with the route's own extraction are the collector's arbitration (from
``u_coll/g_strip[0].ready_strip[1]`` to the north merge register's clock gate, -318.2 ps) and the north row's
responses from ``u_part3`` into ``g_strip[0].response_q`` (-301.3 ps). The row's response register sits in one
place for the four partitions of the row, so the partition at the far end of the row still needs most of a
cycle of wire.

Next
----

The west strip's remaining violations call for more iterations of the detailed route, or a lower density there.
The row's response register needs a copy per pair of partitions, and the arbitration the changes listed in
``t-place-7``. Hold at FF (-99.9 ps) is left to the ECO stage, which the top does not have yet.
