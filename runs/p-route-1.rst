p-route-1: the partition's clock tree, routing and GDS
======================================================

The partition was taken from its placed and repaired database (6_repair, +27.4 ps at SS with ideal clocks)
through the clock tree (``flow/cts.tcl``) and global routing (``flow/groute.tcl``), both repaired at SS and FF,
and then into detailed routing (``flow/droute.tcl``), all at 8 threads.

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

The router ran twice from the same global-routed database. The first run was stopped during iteration 1, and
the counts of the second repeated it exactly. Iterations 0 to 2 took about 30 minutes each and left thousands of
violations, mostly end-of-line keep-outs on M2, the pin-access layer, which global routing let fill to 32% with
a derate of only 0.25. Iteration 3 then cleared most of them.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21382.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 5891.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 5010.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 429.      (iteration 3, 17 minutes)
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer          M2     M3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0
   Metal Spacing        0      2      1      0      1
   Short                1      1      0      0      0

Two more iterations cleared the last seven, and the stage took 9,747 s in all (20.5 GB at its peak). Fill, the
final database, the GDS (merged with the cell layouts, the fakerams as empty cells) and the slow view followed.
Timing with extracted parasitics (``build/flow/thp_partition/9_droute.summary``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   slow_setup_wns_ps -65.6     slow_setup_tns_ps -448.8
   slow_hold_wns_ps 3.9        fast_hold_wns_ps -5.2     fast_hold_tns_ps -9.2
   sram_in_slack_ps 171.1      sram_out_slack_ps 125.7
   cells 52941                 utilization_pct 54.7      cells_SLvt 143 0.3%

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - After the tree
     - After global routing
     - After detailed routing
   * - setup WNS / TNS
     - -1.6 / -1.6 ps
     - -51.3 / -76.9 ps
     - -65.6 / -448.8 ps
   * - hold WNS at SS / FF
     - +10.7 / +9.9 ps
     - +10.4 / +9.9 ps
     - +3.9 / -5.2 ps

The seven worst setup paths run from ``u_arbiter/return_select`` through the read-data select of the SRAMs into
``u_host/u_word`` (-65.6 to -34.1 ps), the host's memory read path, which global routing's estimate had given
enough room. Next comes ``coll_ready`` into the clock gate of ``u_output/u_second`` (-30.4 ps). The fast-corner
hold misses sum to 9.2 ps. These are left to an ECO on the routed database, or to a register on the host's read
data. The next run also derates M2 more (about 0.5, checked for overflow at global routing) to shorten the first
iterations, restitches the scan chains after the tree by clock leaf to remove most of the 3,566 hold buffers, and
replaces the six root delay buffers by an early tap for the gated groups, which also lowers insertion and skew.

The layout picture after global routing (``doc/images/thp_partition.png``) shows the standard cells packed
between and below the coefficient macros, at a local density well above the core's 53%, with the corners beside
the load pair left nearly empty. The next floorplan and placement runs look at that spread as well.

Sign-off
--------

``signoff run signoff/thp_partition.toml`` on this layout (``build/lead/so-part-full``) passed lock, size,
placement, structure, design, equiv, grid, rtl, bench, crossings, coverage, lvs, macros, parasitics, corners,
routing, gatesim, power, exceptions, constrained, sdc, drc, mutants and goals, and failed these, each now a row
in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.065624 ns (at least 0), u_arbiter/return_select[2]$_SDFF_PN0_/QN to u_host/u_word/q[80]$_SDFF_PN0_/D; 13 of 11699 endpoints miss
   fail hold/func/FF: -0.005217 ns (at least 0), u_precoder/mac[1].u_mac/real_sum_q[27]$_DFF_P_/QN to u_precoder/mac[1].u_mac/imag_sum_q[30]$_DFF_P_/SI; 5 of 11699 endpoints miss
   fail slew/func/SS: 106 pins over; worst u_coef5/_187_/A 2.229 ns (at most 0.32)
   fail capacitance/shift/SS: 1 pins over; worst _059_/Y 106.5 fF (at most 46.08)
   fail port_skew/func/SS/core_clk: 0.053261 ns (at most 0.05), u_output/u_head/q[196]$_SDFF_PN0_/CLK at 0.2505, mean 0.3037
   fail slew/func/TT: 103.84 ps (at most 60), u_precoder/mac[0].u_mac/imag_sum_q[31]$_DFF_P_/CLK; 18 of 5378 pins over
   fail drop/VDD: 0.97129 % (at most 0.75), 6.8 mV at early_clkbuf_1 (47.142, 176.31)

The slew misses sit behind the SRAM wrappers' BIST select. The functional SDC holds ``bist_active`` and its
register outputs constant, and repair_design skips a constant net, so the select was never buffered. The next run
lifts that case analysis around repair_design, as the flow already does for the test ports. The project's own
clock check on ``final.odb`` (``make check-clock CLOCK_DB=build/flow/thp_partition/final.odb
CLOCK_LEVEL=thp_partition``, placement parasitics) gave 386.9 ps of insertion and 126.2 ps of skew at SS, 268.9 ps
and 107.8 ps at FF, and ``scripts/check_slvt.tcl`` 0.3% SLVT. DRC passed on 65 of the die's 324 windows, with 29,425 markers in 15
rules that stock blocks break too, which the command does not judge. The run was taken without ``--record``, so
its record check failed as well. Not yet run on the routed database: the SRAM slack check, the scan shift
simulation and flat timing.
