t-signoff-5: sign-off of t-eco-14 before its threshold-voltage swap
=====================================================================

``signoff run -j 14 --record signoff/palawan_thp.toml`` (6,454 s) on the final layout of ``t-eco-14`` as the
flow's swap stage left it, with no cell swapped, partitions of ``p-signoff-2``. Then ``make check-scan``, ``make
check-slvt`` and ``make check-reset-x``.

.. code-block:: text

   SIGNOFF OPEN palawan_thp (not signed off): 23 passed; open: macros, routing, drc, lvs, slack, electrical
   setup/func/SS -88.2 ps, u_coll/g_column[1].g_holdoff.u_holdoff/hold[2] to u_coll/g_column[1].u_conveyor/u_item/q[55] D;
                 496 of 10,942 endpoints miss, by 18.13 ns in all (mbist the same); shift +462.4 ps
   hold/func/FF  +3.1 ps (TT +16.6 ps, SS +29.6 ps)
   slew          13 pins over the limit at SS, 8 at TT and FF, worst u_coll/g_column[1].g_holdoff.u_holdoff/_126_/B 490 ps
   lvs 13 shorts, drc 85 markers, 27 router violations, IR 1.668%, 619.8 mW (SRAMs 610.5 mW, estimate)
   coverage 100% lines and branches; mutants 100%
   make check-scan: 104 passed (chains 1,170, 1,199, 1,185 and 894); make check-slvt: top 1.7%; make check-reset-x: 9 passed

The worst path starts at a hold-off register and runs through the hold mask, the offered valid and the
conveyor's select into the item register of column 1:

.. code-block:: text

   hold[2]/CLK                                 0.4817
   hold[2]/QN    SDFHx1    17.2 fF  223 ps     0.6322   (the register at the reset copy, the gates 37 um away)
   _083_/Y       AND4x1                        0.7202
   _084_/Y       BUFx6f                        0.7533
   _120_ NOR2, _121_ OA211, _122_ NOR2         0.9097   (offered valid of the south partition)
   conveyor repeaters, select, item D          1.4445   required 1.3563, slack -0.0882

The fourth round placed the hold-offs' gates beside the column control and left the registers at the reset copy,
and the flow's own analysis read this path about 90 ps better than the sign-off: with the SPEF's divider, the
reader takes the slashes in the names of the nets that an ECO round made as hierarchy, finds no such nets and
drops their parasitics (1,001 STA-1650 warnings in each session that reads the flow's SPEF, ``9_eco3`` on). A
session of the flow's own STA on this layout with the sign-off's SPEF, read with its divider ``|``, gives
exactly the sign-off's -88.2 ps and TNS -18,131.9 ps. The threshold-voltage swap of ``t-eco-14`` is therefore
timed on that SPEF, and the sign-off of the swapped layout is ``t-signoff-6``.

Coverage reaches 100% of lines and branches (99.5% and 99.6% in ``t-signoff-4``), with the host run's new tail in
the bench. Every figure of the layout other than setup, slew and cell counts is that of ``t-signoff-4``.
