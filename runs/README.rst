Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, against 1.0 GHz, in ``func`` unless a row says otherwise. Up to timing repair the clocks are ideal and
the parasitics come from placement. From the clock tree on the clocks are propagated, with placement parasitics
after the tree and global-routing parasitics after global routing. Hold is the worst hold slack at SS and FF.
Every figure that involves an SRAM path rests on the fakeram macros' typical-only Liberty and is an estimate.
Cell counts include the macros and, at the top, the eight partition instances.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 10 9 9 8 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``p-synth-1``
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,166 cells, 15,750 um2
   * - ``p-place-1``
     - partition
     - global placement
     - -21.3
     - -391.9
     - not run
     - not run
     - not run
     - 53.0% of 175.8 x 175.8 um core
   * - ``p-repair-1``
     - partition
     - timing repair
     - +26.2
     - 0
     - not run
     - not run
     - not run
     - 47,803 cells, 53.2%
   * - ``p-repair-2``
     - partition
     - timing repair
     - +12.3
     - 0
     - not run
     - not run
     - not run
     - 47,758 cells, 53.1%
   * - ``t-synth-1``
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,904 cells
   * - ``t-place-1``
     - top
     - global placement
     - -522.1
     - -31,684.7
     - not run
     - not run
     - not run
     - 38,158 cells, 813.9 x 406.6 um die
   * - ``t-repair-1``
     - top
     - timing repair
     - -267.9
     - -4,096.8
     - not run
     - not run
     - not run
     - 38,921 cells, SLVT 4.5%
   * - ``p-repair-3``
     - partition
     - timing repair, BIST select held in ``func``
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - 47,955 cells, 53.2%
   * - ``p-route-1``
     - partition
     - clock tree and repair
     - -1.6
     - -1.6
     - +10.7 SS, +9.9 FF
     - not run
     - not run
     - 52,174 cells, 54.5%
   * - ``p-route-1``
     - partition
     - global routing and repair
     - -51.3
     - -76.9
     - +10.4 SS, +9.9 FF
     - 0
     - not run
     - 52,941 cells
   * - ``p-route-1``
     - partition
     - detailed routing, fill and GDS
     - -65.6
     - -448.8
     - +3.9 SS, -5.2 FF
     - 0
     - 0
     - 52,941 cells, 54.7%
   * - ``t-repair-2`` run 1
     - top
     - timing repair
     - -169.7
     - -7,262.9
     - not run
     - not run
     - not run
     - not recorded
   * - ``t-repair-2`` run 2
     - top
     - timing repair
     - -85.9
     - -446.9
     - not run
     - not run
     - not run
     - 41,441 cells, SLVT 3.5%
   * - ``t-repair-3``
     - top
     - timing repair
     - -3.5
     - -3.5
     - not run
     - not run
     - not run
     - 40,027 cells, SLVT 0.2%
   * - ``t-cts-1``
     - top
     - clock tree, stopped in repair
     - -1,457.0 before repair
     - -110,161.0
     - not run
     - not run
     - not run
     - insertion 477.6 to 1,885.3 ps
   * - ``t-repair-4``
     - top
     - timing repair, ``func``, ``mbist``, ``shift``
     - +2.3, +2.3, +18.0
     - 0
     - not run
     - not run
     - not run
     - 40,792 cells, SLVT 0.3%
   * - ``t-place-2``
     - top
     - timing repair, views of the routed partition
     - -139.1
     - -364.6
     - not run
     - not run
     - not run
     - 39,319 cells, SLVT 0.3%
   * - ``t-cts-2``
     - top
     - clock tree and repair
     - -473.2
     - -175,841
     - -185.7 SS, -165.2 FF
     - not run
     - not run
     - 45,494 cells, SLVT 7.5%, insertion 529.4 to 873.2 ps
   * - ``p-eco-1``
     - partition
     - ECO on the routed layout, detailed route crashed
     - +16.0 before routing (estimate)
     - 0
     - +5.1 FF before routing
     - not run
     - not run
     - 68 cells new or resized, no database
   * - ``t-groute-1``
     - top
     - global route, stopped in overflow
     - as ``t-cts-2``
     - as ``t-cts-2``
     - as ``t-cts-2``
     - not cleared after 14 iterations
     - not run
     - 45,494 cells
   * - ``p-signoff-1``
     - partition
     - sign-off run with ``--record`` on the layout of ``p-route-1`` (``runs/signoff.csv``)
     - -65.6
     - -449.7
     - -5.2 FF
     - as ``p-route-1``
     - 0
     - as ``p-route-1``
   * - ``t-place-3``
     - top
     - placement in unit fences and repair (fourth try)
     - -633.5
     - -304,667
     - not run
     - not run
     - not run
     - 46,615 cells
   * - ``t-cts-3``
     - top
     - clock tree with clock gate copies, on the third fenced placement
     - -494.0
     - -356,839
     - -79.2 SS, -107.3 FF
     - not run
     - not run
     - 50,171 cells, insertion 641.6 to 851.6 ps
   * - ``t-groute-2``
     - top
     - global route of ``t-cts-3``, one iteration (scratch)
     - -509.7
     - not read
     - -147.1
     - 136,574
     - not run
     - 50,171 cells
   * - ``t-cts-4``
     - top
     - clock tree and repair on the fourth fenced placement
     - -615.4
     - -393,928
     - +10.7 SS, +9.6 FF
     - not run
     - not run
     - 50,738 cells, insertion 441.9 to 676.0 ps
   * - ``t-groute-3``
     - top
     - global route of ``t-cts-4``, one iteration (scratch)
     - not read
     - not read
     - not read
     - 224,204 over the partitions; 107,226 along the spine with the top's copy of the abstract (before the tree)
     - not run
     - 50,738 cells
   * - ``p-eco-2``
     - partition
     - ECO without extraction, detailed route stopped on DRT-1231
     - +16.0 (edits, estimated)
     - 0
     - +5.1 FF (estimated)
     - n/a
     - not reached
     - 68 cells new or resized
   * - ``t-groute-4``
     - top
     - global-route stage on ``t-cts-4`` with the top's copy of the abstract, stopped in overflow
     - as ``t-cts-4``
     - as ``t-cts-4``
     - as ``t-cts-4``
     - not cleared after 13 of 30 iterations (43 min)
     - not run
     - 50,738 cells
   * - ``p-route-2``
     - partition
     - synthesis to GDS, flow of ``3d75b67``; sign-off run recorded
     - -145.2 (extracted)
     - -1,136.5
     - +16.6 SS, -7.1 FF
     - 0
     - 0
     - 56,187 cells, 55.5%
   * - ``p-eco-3``
     - partition
     - ECO stage on ``p-route-2``, detailed route stopped unconverged
     - +15.9 (edits, estimated)
     - 0
     - +5.2 FF (estimated)
     - n/a
     - 162 after 10 iterations
     - 42 cells new or resized
   * - ``t-groute-5``
     - top
     - four scratch placements (spine width, repeaters off the partitions), one iteration each
     - -442.6 to -251.3 (repair)
     - not read
     - not run
     - 123,320 / 85,836 / 14,863 / 4,516
     - not run
     - about 46,000 cells
   * - ``t-cts-5``
     - top
     - clock tree on the 11.8 um spine with the partition's views from its global route
     - -354.2
     - -379,112
     - +10.7 SS, +9.6 FF
     - not run
     - not run
     - 49,555 cells, insertion 505.2 to 689.0 ps
   * - ``t-groute-6``
     - top
     - global-route stage on ``t-cts-5``, stopped in overflow
     - as ``t-cts-5``
     - as ``t-cts-5``
     - as ``t-cts-5``
     - not cleared after 30 iterations (55 min), restarted, stopped at 80 min
     - not run
     - 49,555 cells
   * - ``t-place-4``
     - top
     - three placement changes for the north strip, one iteration each (scratch)
     - -271.4 / n/a / -366.3 (repair)
     - not read
     - not run
     - 14,214 / not routed / 98,923
     - not run
     - 47,193 and 48,797 cells
   * - ``t-groute-7``
     - top
     - first-pass global route of ``t-cts-5``'s placement, five iterations; stopped in the repair's incremental routing (GRT-0232), twice
     - -496.6 (routed estimate)
     - -207,294
     - -2.5 SS, -33.4 FF (routed estimate)
     - 2,761 (M6 1,566, M4 732, M2 457)
     - not run
     - 49,555 cells
   * - ``t-groute-8``
     - top
     - ``t-groute-7`` again with ``-allow_congestion`` on ``-start_incremental``: repair_design passed, setup repair made no step in 25 minutes; stopped
     - -501.5 (routed estimate, before setup repair)
     - -206,030
     - not reached
     - 2,761 (as ``t-groute-7``)
     - not run
     - 49,555 cells and 197 repair buffers
   * - ``t-place-5``
     - top
     - peak engine in the west strip: placement, repair, tree and scratch global routes of each (6 threads)
     - -433.3 (tree)
     - -578,596
     - +24.6 SS, +10.0 FF
     - 2,702 / 684 / 341 after 1 / 5 / 20 iterations (tree)
     - not run
     - 47,960 cells, SLVT 5.6%
   * - ``p-eco-4``
     - partition
     - ECO stage on ``p-route-2`` with every net routed again on its global-route guides; final, GDS, views, sign-off run
     - -35.9
     - -107.0
     - +15.3 SS, +3.1 FF
     - n/a
     - 0 after 8 iterations
     - 56,226 cells, 55.5%
   * - ``t-groute-9``
     - top
     - placement of ``t-place-5`` through the new global-route stage (20 iterations, repair, 20 iterations)
     - -556.0 (routed estimate)
     - -648,596
     - -109.1 SS, -172.5 FF (routed estimate; a clock branch across ``u_part4``)
     - 350 (first route)
     - not run
     - 47,960 cells after the tree, 3,024 buffers and 7 clones added
   * - ``t-cts-6``
     - top
     - tree with the builder's buffers moved off the partitions (scratch copy of ``6_repair``, 6 threads)
     - -395.1
     - -388,894
     - +17.5 SS, +7.7 FF
     - 24 after 20 iterations (tree, scratch)
     - not run
     - 48,472 cells, insertion 529.5 to 813.3 ps
   * - ``t-groute-10``
     - top
     - global-route stage on the tree of ``t-cts-6`` (6 threads)
     - -341.6 (routed estimate)
     - -502,143
     - -20.9 SS, -70.4 FF (routed estimate)
     - 17 (first route)
     - not run
     - 48,472 cells after the tree, 3,044 buffers added
   * - ``t-route-1``
     - top
     - detailed route, five iterations (14 threads), fill, GDS
     - -488.9 (extracted)
     - -650,716
     - -9.4 SS, -69.0 FF (extracted)
     - n/a
     - 9,147 (router), 6,452 of them in the south-west 50 um square
     - 51,538 cells, SLVT 6.4%
   * - ``t-place-6``
     - top
     - RTL of ``cec269b`` (reset copies, response registers per row, spine copy, table unit) from synthesis through the global-route stage's first route (6 threads)
     - -319.5 (tree); -727.2 (routed estimate)
     - -156,132 (tree)
     - +11.1 SS, +8.7 FF (tree); -250.9 SS, -280.3 FF (routed estimate)
     - 4,014 (first route), M6 2,831
     - not run
     - 50,055 cells after the tree, SLVT 3.4%
   * - ``t-place-7``
     - top
     - RTL of ``171ac9a`` (spine copy taken out) through the tree and the global-route stage (6 threads)
     - -368.7 (tree); -344.8 (after the stage's repair)
     - -169,246 (tree); -166,014 (after repair)
     - +16.8 SS, +9.6 FF (tree); +9.6 SS, -24.7 FF (after repair)
     - 0 (first and second route, 20 iterations each)
     - not run
     - 48,100 cells after the tree, SLVT 3.9%
   * - ``t-route-2``
     - top
     - detailed route of ``t-place-7``, five iterations (14 threads); no fill, GDS or sign-off
     - -318.2 (extracted)
     - -131,704
     - -16.8 SS, -99.9 FF (extracted)
     - n/a
     - 488 (router), 272 of them in the west strip between y 50 and 200 um
     - 51,382 cells, SLVT 3.9%
   * - ``t-place-8``
     - top
     - tree (RTL of ``3718753``: grant copy beside the queue control; taps in the tree)
     - -583.8
     - -182,229
     - +16.6 SS, +9.4 FF
     - not routed
     - not run
     - 51,188 cells after the tree, SLVT 4.2%, insertion 724.1 to 933.4 ps
   * - ``t-place-9``
     - top
     - global route (RTL of ``4080510``, tree of ``3deb1b0``; 12 threads)
     - -391.6 (tree); -435.8 (after the global-route stage's repair)
     - -180,251; -116,014
     - +21.9 SS, +9.3 FF (tree); +1.2 SS, -61.0 FF (after repair)
     - 0 (first route); 113 (second route, over the partitions)
     - not run
     - 53,683 cells after the tree, SLVT 3.9%, insertion 584.4 to 795.4 ps
   * - ``t-route-3``
     - top
     - sign-off (detailed route of ``t-place-9``, 25 iterations, 14 threads; GDS; ``SIGNOFF FAIL``, 20 passed)
     - -471.9 (sign-off)
     - -119,835
     - -23.0 SS, -34.3 FF (sign-off)
     - n/a
     - 489 (router), DRC 66 markers, LVS 5 shorts, all in the west strip
     - 57,110 cells, SLVT 4.9%
   * - ``t-place-10``
     - top
     - global route (placement of ``t-place-9``; root trunk along the strips and balanced taps; 6 threads)
     - -271.9 (tree); -182.7 (after the global-route stage's repair)
     - -99,102; -25,600
     - +20.1 SS, +8.7 FF (tree); +12.3 SS, -15.3 FF (after repair)
     - 0 (first route); about 90 (second route, over the partitions)
     - not run
     - 50,481 cells after the tree, SLVT 5.2%, insertion 579.4 to 656.5 ps
   * - ``t-route-4``
     - top
     - sign-off (detailed route of ``t-place-10``, 25 iterations, 10 threads, 81 min; GDS; ``SIGNOFF FAIL``, 20
       passed)
     - -230.7 (sign-off)
     - -52,900
     - -7.5 SS, -17.5 FF (sign-off)
     - n/a
     - 45 (router), DRC 2 markers, LVS 2 shorts
     - 54,086 cells, SLVT 5.2%
   * - ``t-place-11``
     - top
     - global route (RTL of ``c222803``: estimate per strip, response register per partition, read select
       copies; valid flags by the queue; apb_clk trunk; 4 threads)
     - -352.4 (tree); -195.8 (after the global-route stage's repair)
     - -4,100; -6,826
     - +9.6 SS, +8.7 FF (tree); +17.7 SS, -26.1 FF (after repair)
     - 0 (first route)
     - not run
     - 54,972 cells after the tree, SLVT 5.5%, insertion 586.0 to 661.1 ps
   * - ``t-place-12``
     - top
     - global route (``t-place-11`` with the grant registers fenced at the strips' east ends; 5 threads)
     - -79.8 (tree); -118.7 (after the global-route stage's repair)
     - -707; -3,907
     - +7.9 SS, +6.0 FF (tree); +19.6 SS, -0.6 FF (after repair)
     - 0 (first route); 10 (second route)
     - not run
     - 55,484 cells after the tree, SLVT 5.3%, insertion 597.7 to 660.9 ps
   * - ``t-route-5``
     - top
     - detailed route of ``t-place-12``, stopped after 13 of 25 iterations (8 threads)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,901 (router, iteration 13)
     - not reported
   * - ``p-groute-2``
     - partition
     - global route (conveyor RTL, output link on the spine edge; 6 threads)
     - +2.5 (tree); +17.6 (after the global-route stage's repair)
     - 0.0; 0.0
     - +38.8 SS, +19.4 FF (after repair)
     - 0
     - not run
     - 47,252 cells after synthesis, 177.93 um square
   * - ``t-place-13``
     - top
     - global route, stopped in its repair (conveyor RTL of ``8a83bd2``; 6 threads)
     - +1.4 (placement's repair); -104.0 (tree); -801.0 (first global route)
     - -1,233 (tree); -177,571 (global route)
     - +16.4 SS (tree); -133.9 SS, -138.1 FF (global route)
     - 18,416 (M6 15,732)
     - not run
     - 34,136 cells after placement, 3,441 core flops, insertion 624.7 to 681.2 ps
   * - ``t-place-14``
     - top
     - global route (``t-place-13`` with the spine stage registers moved beside their pins; 6 threads)
     - -94.2 (tree); -123.1 (first global route); -64.6 (after the global-route stage's repair)
     - -7,453; -8,716; -503
     - +17.2 SS (tree); -17.7 FF (after repair)
     - 12
     - not run
     - chains 3 x 1,147 core flops and 894 APB flops
   * - ``p-groute-3``
     - partition
     - global route (``p-groute-2`` with the tree of ``p-cts-1`` and the gap straps; 6 threads)
     - +18.0 (tree); +6.5 (after the global-route stage's repair)
     - 0.0; 0.0
     - +29.4 SS, +19.8 FF (after repair)
     - 0
     - not run
     - registers 196.4 to 226.7 ps at SS, skew 30.3 ps
   * - ``t-eco-2``
     - top
     - ECO stage on ``t-route-4`` in one session (6 threads, 68 min, 26.2 GB)
     - -232.0
     - -40,221
     - +5.3 SS, -1.7 FF
     - n/a
     - 14 (router)
     - 54,500 cells, SLVT 6.0%
   * - ``t-cts-6``
     - top
     - global route of ``t-place-10`` with the spine trunk of ``db9a6da`` (6 threads)
     - -313.9 (tree); -233.2 (after the global-route stage's repair)
     - -104,088; -59,895
     - +12.4 SS, +9.4 FF (tree); +0.6 SS, -4.2 FF (after repair)
     - 0 (first route)
     - not run
     - 49,983 cells after the tree, SLVT 4.8%, insertion 535.8 to 652.9 ps (global route)
   * - ``t-eco-3``
     - top
     - ECO stage on ``t-route-4`` in two sessions, margins 20% and 10 ps (6 threads, 3 h; route restarted on
       DRT-1231)
     - -225.5
     - -53,612
     - +24.4 SS, -11.3 FF
     - n/a
     - 1,482 (router)
     - 54,652 cells, SLVT 6.0%
   * - ``t-eco-4``
     - top
     - ECO stage on ``t-route-4`` in two sessions, margins 10% and 5 ps (6 threads, 66 min, 22.9 GB)
     - -232.0
     - -40,221
     - +5.3 SS, -1.7 FF
     - n/a
     - 14 (router)
     - 54,500 cells, SLVT 6.0%
   * - ``p-cts-1``
     - partition
     - global route (clock gates at the tree's leaves, SRAM branches, gap straps; RTL of ``p-eco-4``)
     - -5.7 (first global route); +32.1 (after the global-route stage's repair)
     - -35.9; 0
     - +30.7 SS, +19.3 FF (after repair)
     - 0
     - not run
     - registers 190.4 to 227.2 ps at SS, skew 36.8 ps
   * - ``p-route-3``
     - partition
     - sign-off (``p-cts-1`` routed, ECO ``p-eco-5``; 6 threads)
     - +16.9
     - 0
     - +13.4 FF
     - 0
     - 0
     - insertion 222.3 ps, skew 42.9 ps, VDD 0.33%, 11 slew pins
   * - ``t-eco-1``
     - top
     - ECO stage on ``t-route-4``, stopped by GRT-0703 in the setup repair's first move
     - -216.5 (start of the setup repair)
     - n/a
     - n/a
     - n/a
     - not run
     - 272 buffers of design repair in 251 nets
   * - ``t-ir-1``
     - top
     - static IR trial on ``t-route-4`` with VDD straps at the strips' inner edges
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - VDD drop 2.63% to 1.13% (trial)
   * - ``p-route-4``
     - partition
     - sign-off (conveyor RTL, tree with gates at the leaves, gap straps; 8 threads; droute 50 min, 19.0 GB)
     - +16.6
     - 0
     - +22.1 SS, +14.4 FF
     - 0
     - 0 (router), 1 (sign-off, V1.S.2)
     - 54,096 cells, 55.2%, 36 slew pins
   * - ``p-eco-7``
     - partition
     - sign-off (``p-route-4`` with test-enable buffers in the ECO stage; 8 threads; ECO 46 min, 22.2 GB)
     - +16.4
     - 0
     - +23.9 SS, +14.1 FF
     - 0
     - 0 (router), 1 (sign-off, V1.S.2)
     - no slew pin over the limit, VDD 0.33%, VSS 0.74%
   * - ``t-place-15``
     - top
     - global route (conveyor RTL of ``a2a763e``, spine trunk, views of ``p-route-4``; 6 threads)
     - -19.2 (tree); -75.2 (first global route); -43.8 (after the global-route stage's repair)
     - -47; -1,826; -390
     - -24.4 SS, -15.0 FF (after repair)
     - 169
     - not run
     - 42,820 cells after the tree, insertion 519.9 to 581.8 ps at SS
   * - ``t-place-16``
     - top
     - global route (``t-place-15`` with a second follow pass; rejected)
     - -10.6 (tree); -91.7 (after the global-route stage's repair)
     - -12; -1,037
     - -2.0 SS, -0.3 FF (after repair)
     - 2,845
     - not run
     - 210 gates more in the spine fences

   * - ``t-place-17``
     - top
     - global route (second follow pass for inverters and buffers only)
     - -17.0 (tree); -90.0 (after the global-route stage's repair)
     - -44; -664
     - +2.3 SS, +5.5 FF (after repair)
     - 42
     - not run
     - 31 gates more in the spine fences
   * - ``t-place-18``
     - top
     - global route (RTL of ``7a49dfb``: enable register, four multiples copies; views of ``p-eco-7``)
     - -14.4 (tree); -35.2 (first global route); -19.5 (after the global-route stage's repair)
     - -25; -174; -43
     - +37.4 SS, +10.3 FF (after repair)
     - 0
     - not run
     - 32,673 cells after synthesis, 3,520 core flops, top registers 520.5 to 580.3 ps at SS
   * - ``t-cts-7``
     - top
     - clock tree (``t-place-18`` with the taps balanced to the partition's 195.9 ps lead; rejected)
     - -361.5 (tree, before its repair)
     - -43,139
     - -220.6 SS (before repair)
     - not run
     - not run
     - top registers 432.0 to 697.0 ps at SS
   * - ``t-route-6``
     - top
     - detailed route of ``t-place-15`` (8 threads, 25 iterations, 3 h 26 min, 12.4 GB)
     - -118.0
     - -4,334
     - -57.5 SS, -38.0 FF
     - n/a
     - 251 (router)
     - 45,876 cells, SLVT 2.6%
   * - ``p-drc-1``
     - partition
     - final layout of ``p-eco-7`` with the V1 corner step (2 threads, 52 min, 17.6 GB); sign-off DRC only
     - +16.3
     - 0
     - +23.8 SS, +15.2 FF
     - 0
     - 0 (sign-off, 65 of 324 windows; whole-die V1 scan 0 pairs)
     - clock skew 42.1 ps SS, 54.5 ps FF
   * - ``t-place-19``
     - top
     - global route (``t-place-18`` with the clock gates as leaves of the tree, taps at the partitions' mean
       register arrival, 20% slew margin in the global route's repair)
     - -22.0 (tree); -39.7 (first global route); -9.9 (after the global-route stage's repair)
     - -154; -605; -66
     - +34.0 SS, +4.7 FF (after repair)
     - 0
     - not run
     - top registers 426.3 to 480.9 ps at SS (mean 444.0), partition pins 245.9 to 247.7 ps
   * - ``p-signoff-1``
     - partition
     - sign-off of ``p-drc-1``'s final layout (4 jobs, 19 min): SIGNOFF PASS
     - +15.3
     - 0
     - +22.8 SS, +15.0 FF
     - n/a
     - 0 (sign-off, 65 of 324 windows)
     - IR VDD 0.330%, VSS 0.740%; port skew 14.2 ps; power 76.36 mW at TT (estimate)
   * - ``t-route-8``
     - top
     - detailed route of ``t-place-19`` (7 threads, 25 iterations, 71 min, 11.3 GB)
     - -140.5
     - -5,552
     - +0.4 SS, -21.9 FF
     - n/a
     - 67 (router)
     - 47,924 cells, SLVT 2.0%; 706 nets with over 100 um on M2 and M3, output links up the north channels
   * - ``t-place-20``
     - top
     - global route (``t-place-19`` with M3 and M5 closed in the north row's channels)
     - -32.7 (first global route); -12.1 (after the global-route stage's repair)
     - -569; -72
     - +33.6 SS, +5.7 FF (after repair)
     - 0
     - not run
     - M3 demand 313k to 291k, M7 623k to 667k
   * - ``t-route-9``
     - top
     - detailed route of ``t-place-20`` (8 threads, 24 iterations, 61 min, 12.0 GB)
     - -69.8
     - -4,826
     - -1.0 SS, -29.7 FF
     - n/a
     - 53 (router)
     - 626 nets with over 100 um on M2 and M3
   * - ``t-eco-8``
     - top
     - ECO on ``t-route-8``: repair, then the changed nets (stalled, stopped) and then every net routed again
       (6 threads, 84 min)
     - -189.7
     - -6,788
     - +17.7 SS, -20.5 FF
     - n/a
     - 58 (router)
     - 708 new or resized cells; the new routes undid the repair
   * - ``t-eco-9``
     - top
     - ECO on ``t-route-9``, every net routed again (6 threads, 78 min)
     - -237.4
     - -1,892
     - +25.0 SS, -11.7 FF
     - n/a
     - 56 (router)
     - 604 new or resized cells; 33 failing endpoints, 92 slew pins; 48,489 cells, SLVT 2.1%
   * - ``t-place-21``
     - top
     - global route (conveyor registers at their links, two-cut grid stacks, a buffer at each tap's node)
     - -37.6 (first global route); -11.1 (after the global-route stage's repair)
     - -750; -63
     - +40.1 SS, -10.0 FF (after repair)
     - 0 (252 in a first try that moved every cell sideways off the outer columns)
     - not run
     - 948 item registers aligned; top registers 432.6 to 468.3 ps after the tree
   * - ``t-route-10``
     - top
     - detailed route of ``t-place-21`` (8 threads, 24 iterations, 83 min, 9.5 GB)
     - -29.4
     - -404
     - -39.1 SS, -80.3 FF
     - n/a
     - 31 (router)
     - no partition link misses; 164 slew pins
   * - ``t-eco-10``
     - top
     - two ECO rounds on ``t-route-10``: taps balanced on routed parasitics, every wire routed again (470 cells),
       then the changed nets only (114 cells)
     - +9.0
     - 0
     - +25.8 SS, -7.1 FF
     - n/a
     - 25 (router)
     - 46 slew pins; 49,552 cells, SLVT 1.8%; skew across both levels 100.6 ps SS
   * - ``p-signoff-2``
     - partition
     - full flow again (750 ps budget on ``coll_valid`` and ``coll_resp``), sign-off
     - +21.6
     - 0
     - +13.0 SS, +13.8 FF
     - 0
     - 0 (SIGNOFF PASS)
     - 54,084 cells, 55.2%, SLVT 0.0%
   * - ``t-route-11``
     - top
     - full flow again on the drain and grant RTL, 25 ps level margin, measured pre-tree lead; detailed route
       beside the partition's (8 threads, 24 iterations, 9,814 s)
     - -56.4
     - -1,916
     - +8.6 SS, -16.6 FF
     - 0
     - 64 (router), 62 at the spine's west mouth
     - 184 slew pins; 49,232 cells, SLVT 1.6%
   * - ``t-eco-11``
     - top
     - ECO rounds on ``t-route-11`` (14 threads): the first (463 cells, every wire routed again, 34 violations);
       the second (68 cells, other wires kept) stalled at about 1,120 violations and was stopped; final stage
       from the first round, its V1 corner pair routed (48 violations left)
     - -10.0
     - -44.7
     - +7.3 SS, -13.8 FF
     - n/a
     - 48 (router), 39 at the spine's west mouth
     - 46 slew pins; 49,681 cells, SLVT 1.7%
   * - ``t-signoff-2``
     - top
     - sign-off of ``t-eco-11``'s final layout with ``--record`` (partitions of ``p-signoff-2``), flat timing,
       clock and shift simulation across both levels
     - -10.0
     - -44.7
     - -3.1 TT, -13.9 FF
     - n/a
     - 48 (router), 89 DRC markers
     - 13 LVS shorts; skew across both levels 78.3 ps SS; flat hold -14.2 ps FF, tone inputs +8.6 ps FF
   * - ``p-signoff-3``
     - partition
     - sign-off again on the layout of ``p-signoff-2`` after the top's response hold-off (partition unchanged)
     - +21.6
     - 0
     - +13.0 SS, +13.8 FF
     - 0
     - 0 (SIGNOFF PASS)
     - 54,084 cells, 55.2%, SLVT 0.0%
   * - ``t-eco-12``
     - top
     - third ECO round on ``t-eco-11``'s first round: the response hold-offs patched in (143 cells, 26 registers),
       a small repair without tap changes (234 new or resized cells), other wires kept (3,290 s, 14 threads);
       final stage with the V1 corner pair routed
     - -4.7
     - -8.5
     - +27.7 SS, -0.2 FF
     - n/a
     - 29 (router), at the spine's west mouth and ``u_part7``'s east edge
     - 25 slew pins (extraction of ``9_eco3``)
   * - ``t-signoff-3``
     - top
     - sign-off of ``t-eco-12``'s final layout with ``--record`` (partitions of ``p-signoff-2``), flat timing,
       clock and shift simulation across both levels
     - -43.9
     - -1,419
     - +29.5 SS, +16.6 TT, +0.2 FF
     - n/a
     - 29 (router), 85 DRC markers
     - 13 LVS shorts; 26 slew pins; skew across both levels 77.6 ps SS; flat setup -41.6 ps SS, hold +4.1 ps FF
   * - ``t-eco-13``
     - top
     - threshold-voltage swap on ``t-eco-12``'s final layout: 580 cells on the partitions' link paths within
       80 ps of a setup miss take their SLVT cells, no wire changed
     - -4.7
     - -8.5
     - +27.7 SS, -0.1 FF
     - n/a
     - 29 (router)
     - flow's analysis; worst link path +36.4 to +94.9 ps; SLVT 2.9%
   * - ``t-signoff-4``
     - top
     - sign-off of ``t-eco-13`` with ``--record``, flat timing, clock and shift simulation across both levels
     - -8.6
     - -160
     - +29.5 SS, +16.6 TT, +0.2 FF
     - n/a
     - 29 (router), 85 DRC markers
     - 13 LVS shorts; flat setup -5.3 ps SS, hold +4.1 ps FF
   * - ``t-eco-14``
     - top
     - fourth ECO round on ``t-eco-12``'s third: the hold-offs with the response wait bound in place of the
       third round's (263 cells, 44 registers, the gates beside the column controls), a small repair without tap
       changes (299 new or resized cells), other wires kept (2,246 s, 14 threads); final stage; then a
       threshold-voltage swap of 1,515 cells timed on ``t-signoff-5``'s SPEF
     - +2.5
     - 0
     - +29.9 SS, +3.0 FF
     - n/a
     - 27 (router)
     - flow's analysis, which drops the parasitics of the ECO rounds' nets (STA-1650); on the sign-off's SPEF
       -88.2 ps before the swap and +2.5 ps after
   * - ``t-signoff-5``
     - top
     - sign-off of ``t-eco-14`` before its swap, with ``--record``
     - -88.2
     - -18,132
     - +29.6 SS, +16.6 TT, +3.1 FF
     - n/a
     - 27 (router), 85 DRC markers
     - 13 LVS shorts; 13 slew pins; from the hold-offs' registers through the offered valids into the conveyors
   * - ``p-signoff-4``
     - partition
     - sign-off of ``p-signoff-2``'s layout again with the response wait bound in the top's RTL, with
       ``--record``
     - +21.6
     - 0
     - +13.0 SS, +13.8 FF
     - 0
     - 0 (SIGNOFF PASS)
     - 54,084 cells, 55.2%, SLVT 0.0%
   * - ``t-signoff-6``
     - top
     - sign-off of ``t-eco-14`` after its swap, with ``--record``, flat timing and clock across both levels
     - +2.5
     - 0
     - +29.6 SS, +16.6 TT, +3.1 FF
     - n/a
     - 27 (router), 85 DRC markers
     - 13 LVS shorts; 13 slew pins; flat setup +2.5 ps SS, hold +3.1 ps FF; SLVT 4.7%; FAIL only on the stale
       pending row of ``slack``

Records of the runs that decided something are in this folder, one file each.
