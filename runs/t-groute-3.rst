t-groute-3: global route of the fourth fenced placement, one iteration
======================================================================

A scratch global route of the database of ``t-cts-4`` with the flow's layer adjustments and one congestion
iteration (4 threads, about 3 minutes). The strips now route. The overflow left lies over the partitions:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2130791        789657           37.06%             9 /  2 / 49568
   M3             2532381        813132           32.11%             1 /  7 / 91304
   M4             2306282        780998           33.86%             7 /  0 / 45402
   M5             2104416        407028           19.34%             1 /  9 / 21799
   M7             1455192         94679            6.51%             0 /  5 / 1314
   Total         12119547       3191387           26.33%            26 / 23 / 224204

.. list-table::
   :header-rows: 1

   * - Region
     - ``t-groute-2`` horizontal / vertical
     - ``t-groute-3`` horizontal / vertical
   * - over the partitions
     - 24,000 / 18,000
     - 12,405 / 14,037
   * - south strip
     - 17,983 / 1,185
     - 716 / 44
   * - north strip
     - 50 / 12
     - 700 / 32
   * - spine and channels
     - 443 / 43
     - 1,333 / 567

Every overflowed gcell over a partition has a capacity of 0, and the vertical wires there were given M3 and M5,
which the partitions' abstract blocks, while M7 carries 6.5% of its capacity. The router's resource table shows
why: with M7 as the top routing layer it counts 1,883,727 M7 resources, about the share of the die outside the
partitions, against 4,513,439 when M8 is allowed for signals. Scratch sessions on the placement of ``t-place-3``
(DEF of the placed top read with a chosen partition abstract, resource table only) found the cause:

.. list-table::
   :header-rows: 1

   * - Partition abstract and top
     - M6 resources
     - M7 resources
   * - as written, obstructions M1 to M6
     - 2,059,817
     - 1,883,727
   * - partitions removed
     - n/a
     - 8,051,323
   * - M6 obstruction taken out of the abstract
     - 4,589,513
     - 8,051,323
   * - as above, with an M6 obstruction of the top's own over each partition
     - 2,064,809
     - 8,051,323
   * - power straps removed (abstract as written)
     - 2,094,692
     - 2,103,768

The global router blocks M7 above the abstract's M6 obstruction, while an obstruction of the top's own on M6
blocks only M6. The top now reads a copy of the abstract without the M6 obstruction
(``flow/palawan_thp/abstract.py``, stage ``top-views``) and blocks M6 over each partition in its power-grid stage,
after the grid has reached the partitions' M6 supply pins. The detailed router sees the same blockages as before,
and sign-off reads the abstract as written. M7 over the partitions, about 8,000 tracks for each row, is what the
top's crossings between the rows need (the host responses and request lines of the north row run to the
collector's registers, and the table and peak engine signals to the north strip).

With the copy of the abstract, a one-iteration global route of the repaired placement (before the tree) left
107,226 gcell edges of overflow: 261 on M3, 75 on M5 and 23 on M7, against 91,304 on M3 before, and 74,751 on M6,
24,155 on M4 and 7,961 on M2. The horizontal overflow lies along the spine and over the partitions next to it,
on the input broadcast (``dist_data``, 621 of the overflowed gcells) and the collector's lines, which the spine's
10 um do not hold with the repair buffers placed in it.

After the tree the spine holds about 4,100 cells (16% of its area): 1,525 of the collector (the free response and
request logic and its buffers), 1,314 repair buffers on long wires, 501 of the distributor and 410 of the peak
engine. Each of them takes horizontal tracks in the 10 um that the broadcast needs. The next placement keeps the
collector's response logic out of the spine, in the strips beside each row's output edges.

The flow's global-route stage (30 congestion iterations, 8 threads) on the database of ``t-cts-4`` with the copy
of the abstract (``t-groute-4``) was still in overflow after 13 of its extra iterations (43 minutes, each slower
than the last) and was stopped.
