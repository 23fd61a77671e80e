t-signoff-4: sign-off of t-eco-13
=================================

``signoff run -j 14 --record signoff/palawan_thp.toml`` on the final layout of ``t-eco-13`` (``t-eco-12`` with the
threshold-voltage swap on the link paths), partitions of ``p-signoff-2``, beside the checks below. Then ``make
check-scan``, ``make check-clock``, ``make check-slvt`` and the flat check in each mode, as for ``t-signoff-3``.

.. code-block:: text

   SIGNOFF OPEN palawan_thp (not signed off): open: macros, routing, drc, lvs, slack, electrical
   setup/func/SS -8.6 ps, u_part1/coll_resp to u_coll/g_column[1].u_conveyor/u_item/q[25] D;
                 33 endpoints miss, by 160 ps in all (31 from u_part1/coll_resp, 2 from tone_in_data[198] at -1.9 ps)
                 (mbist the same); shift +467.8 ps
   hold/func/FF  +0.2 ps, tone_in_data[183] to u_dist/in_data[183] (TT +16.6 ps, SS +29.5 ps)

   make check-flat-timing:
   FAIL flat/setup/func/SS: WNS -5.3 ps, TNS -60.9 ps, u_part1/u_output/present_resp to u_coll/g_column[1].u_conveyor/u_item/q[25] D
   FAIL flat/setup/mbist/SS: the same
   PASS flat/hold at SS and FF in every mode (+31.7 ps, +4.1 ps); shift setup +467.8 ps SS, +647.9 ps FF
   make check-clock: 36 passed; make check-scan: 104 passed; make check-slvt: top 2.9%

The swap moved the worst path from C0's clock gate enables (-43.9 ps) to the data select of C1's item register,
and the misses from 159 endpoints to 33. The wires, cells' places and every other figure of the layout are those
of ``t-eco-12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-signoff-3``
     - ``t-signoff-4``
   * - setup at SS, sign-off
     - -43.9 ps, 159 endpoints, TNS -1,419 ps
     - -8.6 ps, 33 endpoints, TNS -160 ps
   * - flat setup at SS (``func``)
     - -41.6 ps, TNS -917.5 ps
     - -5.3 ps, TNS -60.9 ps
   * - hold at FF, sign-off and flat
     - +0.2 ps, +4.1 ps
     - +0.2 ps, +4.1 ps
   * - SLVT share of the top's cells
     - 1.7%
     - 2.9%
