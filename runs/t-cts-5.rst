t-cts-5 and t-groute-6: the top with its repeaters off the partitions
=======================================================================

The top from synthesis through its clock tree with the flow of commit ``3d75b67`` (``make
PARTITION_VIEW_STAGE=8_groute TOP_PARTITION=partition-views top-cts``, 6 threads): an 11.8 um spine,
repeaters moved off the partitions after every repair (``flow/palawan_thp/legalize.tcl``), and the partition's
views written from its global-routed database (``p-route-2``, before its detailed route), so that the top could
be laid out while the partition routed. Sign-off reads the partition's final views instead.

.. code-block:: text

   die 817.34 x 408.24 um (width / height 2.0021), spine gap 11.88 um
   repair (6_repair): WNS -265.6 ps, TNS -183,971 ps, 46,691 cells, 12,144 + 378 + 8 cells moved off the partitions
   tree: 15 clock gate copies
   built slow core_clk: registers 3477, insertion 505.2 to 689.0 ps, mean 612.9
   built slow apb_clk: registers 894, insertion 260.9 to 363.1 ps, mean 318.1
   built slow: partition clock pins 324.7 to 326.7 ps
   repaired slow: setup wns -354.2 tns -379111.7, hold wns 10.7 tns 0.0
   repaired fast: setup wns -121.0 tns -7917.6, hold wns 9.6 tns 0.0
   49,555 cells, SLVT 6.2%, 2,004 hold buffers

Against ``t-cts-4`` setup improved from -615.4 ps to -354.2 ps at SS. The worst path now runs from
``u_part0/coll_data[18]`` (the partition's view gives 693 ps from its clock pin) through five repeaters over the
north row, the spine and the south row into ``u_coll/response_data[18]`` in the south strip: the host response
register moved there from the spine, and the north row's responses now cross the die. Each repeater link of
about 100 um takes 135 to 227 ps on the placement estimate, which prices every wire at the M2/M3 resistance
although these links route vertically on M7 over the partitions. The tree's spread is that of ``t-cts-4``: the
top's flops 505.2 to 689.0 ps and the partitions' flops about 575 to 680 ps (pin plus the partition's own 250
to 354 ps), both over the 600 ps limit, and 184 ps of skew among the top's own flops.

t-groute-6: global route of this tree
--------------------------------------

``flow/palawan_thp/groute.tcl`` (30 congestion iterations, 8 threads) was still in overflow after its 30
iterations (about 55 minutes). The router then gave up the clock tree's wider spacing on ``apb_clk`` and started
its 30 iterations again, and was stopped after 80 minutes without a result. A scratch route of the same
database with 10 iterations did the same six times in 20 minutes, once for each clock net whose spacing it gave
up. Neither run printed its overflow before it was stopped.

The one-iteration route of the scratch placement ``CB`` (``t-groute-5``), laid out the same way, shows where
the overflow that cannot leave lies: of 995 gcell edges with no capacity at all, 617 lie over u_part0 just below
the north strip's peak-engine end (x 150 to 205 um), on the peak engine's own nets, and 347 over the corner of
u_part4 by the west strip, on the reserved-tone table's 384 wires (``table_tone``), which ran from the APB
register file under u_part4 into the west strip to the distributor and on to the peak engine in the north strip.

Changes for the next run: the table registers are fenced into the west strip beside the distributor, the target
density inside the fences is 0.70 instead of 0.80, and the top's tree is built without wider spacing
(``-apply_ndr none``), so that global routing ends its iterations and reports what is left.

t-groute-7: first-pass global route of the same tree
----------------------------------------------------

The tree stage was run again with ``-apply_ndr none`` (the same arrivals and slack as above), then
``flow/palawan_thp/groute.tcl`` with five congestion iterations (8 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2203181        661561           30.03%             3 /  0 / 457
   M3             2620008        453103           17.29%             0 /  1 / 3
   M4             2387305        705932           29.57%             3 /  0 / 732
   M5             2177022        211287            9.71%             0 /  1 / 2
   M6             1649541        278657           16.89%             4 /  0 / 1566
   M7             6264181        695924           11.11%             0 /  1 / 1
   Total         17301238       3006464           17.38%            10 /  3 / 2761
   routed slow: setup wns -496.6 tns -207293.9, hold wns -2.5 tns -2.5
   routed fast: setup wns -111.2 tns -417.1, hold wns -33.4 tns -400.7

The stage then stopped with GRT-0232 (congestion too high) about 40 minutes into ``repair_design``, which runs
inside ``global_route -start_incremental`` and reroutes each net that it buffers with no overflow allowed; the
stage failed after 3,979 s and wrote no database. A rerun with ``-allow_congestion`` added to
``-end_incremental`` (commit ``e563c52``) stopped the same way at the same line, after about 70 minutes, so that
change does not reach the cause. The next run passes ``-allow_congestion`` to ``-start_incremental`` as well, or
repairs on the global-route estimate outside the incremental mode.
