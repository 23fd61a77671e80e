t-route-11: the top laid out again on the drain and grant RTL
=============================================================

``make top THREADS=8 PARTITION_VIEW_STAGE=8_groute TOP_PARTITION=`` on commit ``ec3e8b8`` (RTL of ``60d92e1``,
constraints of ``1cabe87``), with the partition's views of the global route of ``p-signoff-2``, written while the
partition was routed. Three changes reach the top's layout:

- the RTL of the enable drain (a 6-bit count in the distributor) and of the collector's grant (the column
  controls' drop registers are gone, and ``coll_ready`` follows both partitions' ``coll_valid`` and
  ``coll_resp``), 3,510 core flops,
- the port budgets count from the mean of both levels' registers, so every ``core_clk`` budget of the top's own
  analysis is tightened by a 25 ps level margin on both sides,
- before the tree, the partitions' clock pins lead by the partition's measured 201.6 ps (the views of
  ``8_groute``) instead of 290 ps, so the ``coll_`` paths are no longer timed about 90 ps easier and the
  ``dist_`` and ``bist_`` paths 90 ps harder than after the tree.

The flow is that of ``t-eco-10``. The detailed route ran beside the partition's detailed route, ECO and final
stage (8 threads each on 15 cores), which is why it took 9,814 s against 83 minutes for ``t-route-10``. From the
ECO on the top runs with 14 threads.

.. code-block:: text

   place 947 s, repair 431 s, tree 450 s, global route 548 s, detailed route 9,814 s (peak 9.9 GB)
   stage registers aligned with their pins: 663; conveyor registers aligned with their links: 948
   6_repair: setup wns +5.3 ps (placement estimate, ideal clocks)
   core_clk taps: 39, 442.6 to 463.9 ps; built slow core_clk: registers 3510, insertion 431.0 to 465.9 ps, mean 450.4
   routed slow: setup wns -43.8 tns -793.5, hold wns 22.7 tns 0.0              (global route)
   repaired slow: setup wns -38.1 tns -204.9, hold wns 37.8 tns 0.0
   repaired fast: setup wns 161.7 tns 0.0, hold wns -3.1 tns -3.1
   global route overflow 0
   9_droute violations by iteration   23,274  5,508  4,740  644  323  229  227  210  210  210  199  125  119
                                      119  103  103  103  177  101  80  73  64  64  64  64
   routed slow: setup wns -56.4 tns -1915.5, hold wns 8.6 tns 0.0
   routed fast: setup wns 186.4 tns 0.0, hold wns -16.6 tns -206.9
   routed slow: 184 pins over their slew or capacitance limit
   cells 49,232, SLVT 1.6%

The worst routed paths run from the peak engine (``u_peak/s3_parity``, ``request_tone``) into spine stage 0
(``u_dist/spine_data``, ``spine_kind``), -56.4 ps, as the global route had shown (-28 ps in a second global
route of the same database, with ``u_dist/ready_q``, ``parity`` and the output clock gates' enables next). None of
the failing paths is on the new grant path.

Of the 64 router violations, 62 lie where the west strip meets the spine (x 20 to 45 um, y 150 to 230 um), at
the north-west corner of ``u_part4`` and the south-west corner of ``u_part0`` (x 37.15 um): shorts on M3 (18,
among them the grid's VSS), M6 (8), M2 (7) and M4 (4), and spacing against both partitions' obstructions on M2,
M4 and M6, all on the distributor's nets. ``t-route-10`` had 23 of 31 there. The cell density in the west strip
next to the mouth is moderate (56% at x 33 to 37.15 um, y 186 to 206 um, on ``6_repair``), so the wires of the
distributor, whose input register takes the 205 tone inputs from the whole west edge, crowd the mouth rather than
the cells. The partitions' ``coll_data`` pins start 0.34 um from their west edge and follow every 0.38 um, so
at the mouth the first ``coll_data`` pins of ``u_part0`` and ``u_part4``, with their via stacks up to M7 over the
north row, face each other across the spine where the distributor's nets enter it. Not tried yet: the partition's
link pins moved away from its west end, a routing keep-out band along the partitions' side edges, where they have
no pins, and the tone input pins gathered near the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-route-10``
     - ``t-route-11``
   * - setup at SS after the global route's repair (estimate)
     - -11.1 ps
     - -38.1 ps
   * - detailed route: setup at SS, TNS
     - -29.4 ps, -404 ps
     - -56.4 ps, -1,916 ps
   * - detailed route: hold at FF
     - -80.3 ps
     - -16.6 ps
   * - router violations
     - 31 (23 at the mouth)
     - 64 (62 at the mouth)
