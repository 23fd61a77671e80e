t-signoff-6: sign-off of t-eco-14
=================================

``signoff run -j 14 --record signoff/palawan_thp.toml`` on the final layout of ``t-eco-14`` after its
threshold-voltage swap (1,515 cells timed on ``t-signoff-5``'s SPEF), partitions of ``p-signoff-2``, on commit
``b1ab491``. Beside it: ``make check-flat-timing`` (each mode in a session of its own), ``make check-clock``,
``make check-slvt`` and ``make check-ir-split``; ``make check-scan`` and ``make check-reset-x`` ran on
``t-signoff-5``'s layout, whose netlist and scan chains the swap did not change.

.. code-block:: text

   SIGNOFF FAIL palawan_thp (not signed off): open: macros, routing, drc, lvs, electrical; failed: slack
   slack: fail pending/*: nothing fails under the pending row palawan_thp:slack: remove the row
   setup/func/SS +2.5 ps, u_dist/in_data[203] to u_dist/spine_data[183] (mbist the same); TT +126.5 ps, FF +179.2 ps
   setup/shift/SS +462.4 ps
   hold/func/FF  +3.1 ps, u_coll/g_column[2].u_conveyor/u_item/q[122] to q[127] SI (TT +16.6 ps, SS +29.6 ps)
   slew          13 pins over the limit at SS, 8 at TT and FF, worst u_coll/g_column[1].g_holdoff.u_holdoff/_126_/B 490 ps
   lvs 13 shorts, drc 85 markers, 27 router violations, as t-signoff-5; IR VDD 1.576%, VSS 1.668%; 619.8 mW

   make check-flat-timing: 14 passed
   PASS flat/setup/func/SS: WNS 2.5 ps, u_dist/in_data[203] to u_dist/spine_data[183] D
   PASS flat/hold/func/FF: WNS 3.1 ps; setup FF +219.1 ps, hold SS +31.7 ps; mbist the same
   PASS flat/setup/shift/SS: WNS 462.4 ps, FF 642.9 ps; 2140 clock gates pass the rising edge
   make check-clock: 36 passed (core_clk insertion 483.7 ps SS, skew 77.4 ps SS, 68.1 ps FF)
   make check-slvt: top 2,369 of 50,062 cells, 4.7%
   make check-ir-split: VDD 1.893%, VSS 2.307% across both levels

Every path of the top now meets setup and hold at sign-off and flat across both levels. The run's verdict is
FAIL only because the slack check found nothing under the pending row that ``t-signoff-4`` had needed; the row
is removed in the commit that records this run, and no run has been made since with the row gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-signoff-4``
     - ``t-signoff-5``
     - ``t-signoff-6``
   * - setup at SS, sign-off
     - -8.6 ps, 33 endpoints
     - -88.2 ps, 496 endpoints
     - +2.5 ps
   * - flat setup at SS (``func``)
     - -5.3 ps
     - not run
     - +2.5 ps
   * - hold at FF, sign-off and flat
     - +0.2 ps, +4.1 ps
     - +3.1 ps, not run
     - +3.1 ps, +3.1 ps
   * - pins over the slew limit at SS
     - 26
     - 13
     - 13
   * - router violations, DRC markers, LVS shorts
     - 29, 85, 13
     - 27, 85, 13
     - 27, 85, 13
   * - SLVT share of the top's cells
     - 2.9%
     - 1.7%
     - 4.7%
