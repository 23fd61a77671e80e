t-signoff-2: sign-off of t-eco-11's final layout
================================================

``signoff run -j 11 --record signoff/palawan_thp.toml`` on the final layout of ``t-eco-11`` (commit ``dbeacf0``),
with the partitions' final views, GDS and sign-off run of ``p-signoff-2``. The project's own checks across both
levels ran beside it on its netlist and parasitics, with 4 threads each.

.. code-block:: text

   SIGNOFF OPEN palawan_thp (not signed off): 23 passed; open: macros, routing, drc, lvs, slack, electrical;
                not applicable: frozen, antenna, rebuilt, faults, record           (6,614 s)
   OPEN  slack   fail setup/func/SS: -0.009951 ns, u_peak/s3_parity QN to u_dist/spine_data[44] D; 11 of 10854
                 endpoints miss, by 0.04469 ns in all (mbist the same)
                 fail hold/func/TT: -0.003085 ns, u_coll/g_column[3].u_conveyor/u_item/q[231] QN to q[117] SI; 3 miss
                 fail hold/func/FF: -0.013856 ns, u_coll/g_column[3].u_conveyor/u_item/q[235] QN to q[109] SI;
                 17 of 10850 endpoints miss, by 0.09693 ns in all (mbist the same)
   OPEN  electrical  fail slew/func/SS: 46 pins over; worst wire33021/A 0.4954 ns (at most 0.32); TT 32, FF 31
   OPEN  lvs     fail shorts: 13 shorts: VDD to u_dist/_2442_, _2446_ and net32106, VSS to host_cmd_ready, net33239
                 and u_dist/_2244_, the inside of u_part1, u_part0 and u_part2 to conveyor nets of columns 0 and 1,
                 and 8 more
   OPEN  routing 48 router violations, 39 of them at x 37.15 um (u_part4 and u_part0), y 150 to 235 um
   OPEN  drc     M4.S.1 56 and M4.AUX.3 23 at x 70 to 75 um, y 387.5 um; M6.AUX.3 8 and M5.AUX.3 2 at the
                 spine's west mouth; 89 markers in all in 673 of the die's 3,362 windows
   OPEN  macros  lef/thp_partition: 12 differences from the LEF that the layout was made with (the top's copy of
                 the abstract, as before)
   PASS  ir      VDD 1.379%, VSS 1.675% (static, 114 pin shapes on M9 each)
   PASS  power   619.6 mW, 610.5 mW of it the SRAMs (estimate); placement, grid, crossings, clocks, sdc pass
   figures       setup shift +475.2 ps SS; hold +7.1 ps SS; port skew 38.8 ps; clock slew 56.3 ps

``make check-ir-split`` with ``p-signoff-2``: VDD 1.696% (0.317% + 1.379%), VSS 2.314% (0.639% + 1.675%), at
most 3.0%: both pass.

The DRC markers in the north strip (x 70 to 75 um, y 387.5 um) lie where the router's own report has none; they
were not yet read in the layout. The LVS shorts that join conveyor nets through the inside of ``u_part0``,
``u_part1`` and ``u_part2`` are new against ``t-signoff-1`` (5 shorts, all at the mouth) and were not yet read
either. The top was laid out on the abstract of the partition's global route while the sign-off traces the final
partition's GDS; whether that difference accounts for them was not checked.

The setup misses are one path group: the peak engine's stage-3 parity into spine stage 0's data and kind
registers (``u_dist/spine_data``), which the detailed route of ``t-route-11`` had left at -56.4 ps and the first
ECO round brought to -10.0 ps. The hold misses are scan hops (QN to SI) between neighbouring item registers of the
conveyors of columns 1 and 3: the conveyor's registers stand side by side along the north strip, so the hop has
almost no wire, and the first round's hold repair, on the estimate, left them to the second round.

Project checks on the same netlist and parasitics
-------------------------------------------------

``make check-flat-timing`` (both levels flat, the partitions with ``p-signoff-2``'s SPEF):

.. code-block:: text

   FAIL flat/setup/func/SS: WNS -10.0 ps, TNS -44.8 ps, u_peak/s3_parity QN to u_dist/spine_data[44] D
   PASS flat/hold/func/SS: WNS 6.4 ps, conveyor q[209] QN to q[87] SI (column 3)
   PASS flat/setup/func/FF: WNS 221.5 ps
   FAIL flat/hold/func/FF: WNS -14.2 ps, TNS -101.7 ps, conveyor q[235] QN to q[109] SI (column 3)
   mbist: the same four figures
   PASS flat/setup/shift/SS: WNS 475.2 ps      PASS flat/setup/shift/FF: WNS 653.9 ps
   PASS flat/hold/shift/SS: WNS 6.4 ps         FAIL flat/hold/shift/FF: WNS -14.2 ps, TNS -101.7 ps
   PASS flat/gates/shift/SS and FF: 2140 clock gates pass the rising edge

The tone inputs, from a session of the same setup that reports the paths from ``tone_in_*`` alone (219
endpoints), in ``func`` and ``mbist``: hold +8.6 ps at FF (``u_dist/in_data[181]``) and +45.1 ps at SS, setup
+53.9 ps at SS. On ``t-signoff-1`` with ``p-signoff-1`` they had missed hold at FF by 10.3 ps against the mean of
both levels' registers; the top's constraints now count every port budget from that mean and tighten it by a 25 ps
level margin in the top's own analysis.

``make check-clock`` passes all 36 figures (three modes, SS and FF, both clocks):

.. code-block:: text

   PASS clock/func/SS/core_clk/insertion: 482.3 ps at u_coll/g_column[3].u_conveyor/u_item/q[91], 46838 clock pins
   PASS clock/func/SS/core_clk/skew: 78.3 ps, 404.1 at u_part1/u_coef1/u_ram/clk to 482.3 (at most 100)
   PASS clock/func/FF/core_clk/skew: 69.0 ps
   PASS clock/func/SS/apb_clk/skew: 52.6 ps
   PASS clock/func/SS/core_clk/tree: 1534 repeaters, up to 20 clock pins on one net

The skew across both levels fell from 100.6 ps at SS and 110.8 ps at FF (``t-eco-10``) to 78.3 and 69.0 ps: the
ECO took the first buffer out below the three taps that came late (``tap_middle_10``, ``tap_middle_11``,
``tap_west_0``) and put 24 delay buffers in front of early ones.

``make check-scan``: 104 passed, 0 failed; the partition's six chains and the top's 52 chains (three core chains of
1,170 flops, the APB chain of 894 and the 48 partition chains through the eight instances) shift through in
simulation on the final databases.
