p-drc-1: V1 corner spacing at the clock gate copies
===================================================

The one DRC marker of ``p-eco-7`` is V1.S.2 at (76.89, 35.47) um. The rule asks 23 nm corner to corner between
two V1 cuts that both have a 5 nm M2 end-cap. Both cuts belong to ``clknet_branch_24`` at the CLK pin of
``u_precoder/register[7].line_gate.u_gate/u_icg_copy2`` (ICGx8DC_ASAP7_75t_L at (76.626, 35.370), MX). One is the
cell's own CLK cut at the west end of its M2 strap (x 76.874 to 76.892, y 35.478 to 35.496). The other is a
VIA12 that the router placed at (76.905, 35.451) on the CLK pin's M1 finger, one M2 track below the strap. The
gaps are 4 nm in x and 18 nm in y, which gives 18.4 nm.

The router reached the pin from the west on the lower track because the strap's own track (y 35.487) is taken
up to x 76.797 by ``u_precoder/fold_x[9]``, which rises there to the A pin of ``u_precoder/_14942_`` (NAND2x1 in
the row above). The technology LEF gives V1 a plain 18 nm spacing and no corner rule, so the via on the finger
passes the router's checks. The marker of ``p-route-4`` at (76.74, 37.63) is the same case at the east end of
the strap of ``u_icg_copy3``, a VIA12 at (76.725, 37.611) 20.6 nm from the cell's cut. ``p-eco-7`` reports that
place as V1.S.4, a rule that stock blocks also break.

Fix
---

The final stage (``flow/final.tcl``, commits ``cfea1f9`` and ``1bad000``) now compares every routed V1 cut over
the whole die with the V1 cuts near it, routed or inside standard cells, and takes each pair that faces only
at the corners and is closer than 23 nm. Each such via is covered by a V1 blockage of its own size, its net
loses its wires, and the router routes it again. The scan is repeated after each route, and the stage fails if
a pair is left after three routes. The blockages are removed before the fill. The sign-off DRC draws 65 of the
partition's 324 windows, and the scan covers the rest. The run below used ``cfea1f9``. ``1bad000`` caps the
route at 10 iterations and reports the violations that the router leaves instead of failing, since the top can
reach this stage with some. Its scan, run alone on both databases, finds the same two vias on ``p-eco-7`` and
none on ``p-drc-1``.

Run with ``make partition-gds THREADS=2`` in a checkout at ``cfea1f9`` on a copy of the ``p-eco-7`` build, so
that only ``10_final`` and the GDS ran. Then ``signoff run -j 1 signoff/thp_partition.toml --only drc`` on the
copy, and ``flow/report.tcl`` on ``10_final`` of both builds.

.. code-block:: text

   v1 corners: 2 vias under 23 nm after 0 routes
   v1 corners: clknet_branch_24 at (76.725, 37.611), 20.6 nm from u_precoder/register\[2\].line_gate.u_gate/u_icg_copy3
   v1 corners: clknet_branch_24 at (76.905, 35.451), 18.4 nm from u_precoder/register\[7\].line_gate.u_gate/u_icg_copy2
   10_final violations by iteration   8  6  6  0
   v1 corners: 0 vias under 23 nm after 1 routes
   [INFO ANT-0002] Found 0 net violations.
   10_final: 3116 s, peak 17.6 GB

   deck pass ran 258 rules; markers in .../drc/violations.txt
   note: 31755 markers lie in 14 rules that stock blocks break too, and are not judged

The new route of ``clknet_branch_24`` lands on the M2 straps of both gates from M3 (VIA23 at (77.625, 35.487)
and (76.725, 37.647)), so neither has a VIA12 on its CLK fingers now. The markers in the 65 windows are the same
as in ``p-eco-7`` except two, which are gone: the V1.S.2 at (76.89, 35.47) and the V1.S.4 at (76.74, 37.63).
The DRC check still reports FAIL, because the ``thp_partition:drc`` row in ``signoff/pending`` has nothing
under it and must be removed.

The router also changed seven other nets. It reads the tapered pin stubs of the tree's trunk nets
(``clknet_0_core_clk``, ``clknet_1_0_0_core_clk``, ``clknet_1_1_0_core_clk``) with the tree's 36 nm non-default
spacing, moved one stub of each by 36 to 180 nm, and routed three signal nets beside them again
(``u_host/_0072_``, ``u_precoder/_00410_``, ``u_precoder/net6432``). ``core_clk`` only lost its taper flags. Timing
and the clock tree are unchanged within 0.3 ps.

The platform's KLayout deck, run with one thread on clips of both GDS files around the eight changed nets, finds
the same markers in every clip except the two above, which are gone. The four markers that are new lie on a
clip's edge, where it cuts a wire of ``u_host/_0072_``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - p-eco-7
     - p-drc-1
   * - V1 pairs under 23 nm, whole die (scan)
     - 2
     - 0
   * - judged DRC markers, 65 windows
     - 1 (V1.S.2)
     - 0
   * - stock markers, 65 windows (V1.S.4)
     - 31,756 (507)
     - 31,755 (506)
   * - setup WNS at SS, ``10_final.summary``
     - +16.3 ps
     - +16.3 ps
   * - hold WNS at SS and FF
     - +23.9 ps, +15.2 ps
     - +23.8 ps, +15.2 ps
   * - register to register, SRAM in, SRAM out
     - 71.7, 276.6, 206.2 ps
     - 71.4, 276.7, 206.1 ps
   * - clock skew at SS and FF (``make check-clock``)
     - 42.1 ps, 54.5 ps
     - 42.1 ps, 54.5 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ``10_final`` time, 2 threads
     - 21 s
     - 3,116 s

Not checked
-----------

Only the DRC check of the sign-off command ran. Slack, electrical, LVS, IR and the other checks were not run on
this layout, and the 259 windows that the DRC did not draw were covered only by the scan. The top's final
stage now runs the same scan, and a route if it finds a pair. That has not been run.
