t-signoff-3: sign-off of t-eco-12 and the checks across both levels
====================================================================

``signoff run -j 14 --record signoff/palawan_thp.toml`` on the final layout of ``t-eco-12`` (commit ``02c65c8``,
RTL of ``caaaf96``), partitions of ``p-signoff-2``, 5,319 s. Then ``make
check-scan``, ``make check-clock``, ``make check-ir-split``, ``make check-slvt`` and the flat check in each mode
(``scripts/check_flat_timing.sh`` with ``CHECK_MODES`` set to one mode and a build folder of its own, three
sessions side by side), on its netlist and parasitics with those of ``p-signoff-3``.

.. code-block:: text

   SIGNOFF OPEN palawan_thp (not signed off): 23 passed; open: macros, routing, drc, lvs, slack, electrical
   equiv, rtl, gatesim (24 of 24), structure, crossings, bench, coverage (lines 99.5%, branches 99.6%),
   mutants (30 of 30, 20 of 20 in control logic): pass
   setup/func/SS -43.9 ps, u_part0/coll_resp to u_coll/g_column[0].u_conveyor/u_item/u_gate/u_icg_leaf7/ENA;
                 159 of 10,906 endpoints miss, by 1,419 ps in all (mbist the same)
   hold/func/FF  +0.2 ps, tone_in_data[183] to u_dist/in_data[183] (TT +16.6 ps, SS +29.5 ps)
   setup/shift/SS +467.8 ps
   slew/func/SS  26 pins over, worst u_coll/g_column[0].u_conveyor/wire42906/A 609 ps (at most 320 ps)
   port_skew/func/SS/core_clk 25.0 ps (at most 50); clock slew at TT 46.2 ps
   drop/VDD 1.381%, drop/VSS 1.669% (at most 2.25%); power 619.7 mW at TT, 610.5 mW of it the SRAMs (estimate)
   routing 29 violations, 11 shorts; drc 85 markers; lvs 13 shorts; macros: the abstract copy

   make check-flat-timing (func, mbist, shift at SS and FF):
   FAIL flat/setup/func/SS: WNS -41.6 ps, TNS -917.5 ps, u_part0/u_output/present_resp to u_coll/g_column[0].u_conveyor/u_item/u_gate/u_icg_leaf7/ENA
   FAIL flat/setup/mbist/SS: the same
   PASS flat/hold/func/FF: WNS 4.1 ps (conveyor scan hop of column 3), SS 31.7 ps; mbist and shift the same
   PASS flat/setup/shift/SS: WNS 467.8 ps; FF 647.9 ps; 2,140 clock gates pass the rising edge
   make check-clock: 36 passed (core_clk insertion 482.3 ps and skew 77.6 ps at SS, 71.3 ps at FF; apb_clk 52.6 ps)
   make check-scan: 104 passed (top chains 1,170, 1,187, 1,179 and 894 flops, as listed)
   make check-ir-split: VDD 1.698%, VSS 2.308% (at most 3.0%)
   make check-slvt: top 851 of 49,912 cells, 1.7%

The functional checks pass on the patched layout: the final netlist is proved equal to the synthesized one and
to the RTL, and the benches pass on both. Setup and hold before the round (``t-signoff-2``, -10.0 ps and
-13.9 ps) are met apart from the hold-off's new path. That path runs from a partition's link register through
``coll_resp``, the hold-off's inverter, AO221 and AND2 in the spine, and the 190 um wire of the offered valid to
the conveyor's take and enable logic and the clock gates of C(k)'s item register (in the flat report 59.0, 37.3
and 78.6 ps for the three gates, then 72.1 and 125.7 ps for the wire's two repeaters). Before the hold-off the
partition's own output buffer drove that wire. The top's flow analysis, on the partition's global-route views,
read -4.7 ps after the round's route, so the round's repair did not see the miss. The slew misses lie on the
nets that the round changed, repaired on placement estimates before the route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-signoff-2``
     - ``t-signoff-3``
   * - setup at SS, sign-off
     - -10.0 ps, 11 endpoints
     - -43.9 ps, 159 endpoints
   * - hold at FF, sign-off
     - -13.9 ps, 17 endpoints
     - +0.2 ps
   * - pins over the slew limit at SS
     - 46
     - 26
   * - router violations, DRC markers, LVS shorts
     - 48, 89, 13
     - 29, 85, 13
   * - flat setup and hold at SS and FF (``func``)
     - -10.0 ps, -14.2 ps
     - -41.6 ps, +4.1 ps
   * - cells, SLVT share
     - 49,681, 1.7%
     - 49,912, 1.7%
   * - top chains (core)
     - 1,170 each
     - 1,170, 1,187, 1,179

Not run on this layout: the tone input script of ``t-signoff-2`` (the sign-off's own hold at those inputs is
+0.2 ps at FF), ``make check-budgets`` and ``make check-sram-slack`` (the partition is unchanged).
