p-route-2: the partition from synthesis to GDS with the flow of commit 3d75b67
==============================================================================

The whole partition flow was run again from its sources (``make partition``, 8 threads; synthesis, floorplan,
grid, scan and placement at 4 and 8 threads), with three changes against ``p-route-1``:

- ``repair_design`` runs with the test and BIST selects free of their case analysis (``flow/load.tcl``,
  ``repair_design_all_modes``), so that the SRAM wrappers' BIST select, which the functional SDC holds constant,
  is buffered. After placement it found 3 slew and 1 capacitance violations and put 112 buffers on 3 nets; after
  global routing 45 slew violations (82 buffers on 45 nets).
- Global routing derates M2, the pin-access layer, by 0.5 instead of 0.25.
- Global routing repairs setup with a margin of 30 ps and hold with 20 ps, instead of 0 and 10.

Placement, repair and the clock tree gave the figures of ``p-route-1`` again (repair +27.4 ps; tree 249.8 to
353.5 ps at SS, skew 103.7 ps; after its repair -1.6 ps setup, +10.7 / +9.9 ps hold).

Global routing
--------------

No overflow on any layer, with M2 at 36.8% of its derated capacity:

.. code-block:: text

   M2              380046        139806           36.79%             0 /  0 /  0
   M3              752394        269198           35.78%             0 /  0 /  0
   M4              640043        156408           24.44%             0 /  0 /  0
   M5              724811        119280           16.46%             0 /  0 /  0
   M6              584680        156890           26.83%             0 /  0 /  0
   routed slow: setup wns -161.3 tns -1753.4, hold wns -39.8 tns -89.7
   repaired slow: setup wns -100.7 tns -449.0, hold wns 26.6 tns 0.0
   repaired fast: setup wns 138.0 tns 0.0, hold wns 19.6 tns 0.0

The two endpoints left are the clock gate of ``u_output/u_second`` (``coll_ready`` into its enable, -100.7 ps
against -51.3 ps in ``p-route-1``), whose gate sits early in the tree; repair found no move on that path.

Detailed routing
----------------

.. code-block:: text

   iteration    0      1      2      3    4    5    6    7    8    9
   violations   18749  4686   4055   269  13   8    7    6    6    0

3,999 s at 21.1 GB, against 9,747 s for ``p-route-1``: the first iterations, which had spent 30 minutes each
on end-of-line keep-outs on M2, now took about 20. Timing with extracted parasitics
(``build/flow/thp_partition/9_droute.summary``):

.. code-block:: text

   slow_setup_wns_ps -145.2    slow_setup_tns_ps -1136.5
   slow_hold_wns_ps 16.6       fast_hold_wns_ps -7.1     fast_hold_tns_ps -27.8
   sram_in_slack_ps 172.1      sram_out_slack_ps 124.5
   cells 56187                 utilization_pct 55.5      cells_SLvt 156 0.3%

The worst setup paths are again the host's memory read, from ``u_arbiter/return_select[2]`` into
``u_host/u_word`` (-145.2 to -74.9 ps), and ``coll_ready`` into the clock gate of ``u_output/u_second``
(-83.2 ps). On the worst path an AO22x1 of the read-data select drives 15.7 fF of routed wire with 211 ps of
delay and a 155 ps edge, and the capture clock comes 52.9 ps before the launch clock. The margin of 30 ps at
global routing did not reach it: the estimate there had passed the path. The M2 derating and the hold margin
did not keep fast-corner hold either (-7.1 ps against -5.2 ps). Both are left to the ECO on the routed database
(``p-eco-3``).
