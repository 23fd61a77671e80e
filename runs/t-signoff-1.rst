t-signoff-1: sign-off of t-eco-10's final layout
=================================================

``signoff run -j 12 signoff/palawan_thp.toml`` on the final layout of ``t-eco-10`` (flow of ``9b70822``), with the
partitions' views of ``p-eco-7``, their GDS of ``p-drc-1`` and the partition's sign-off run ``p-signoff-1``
(1 h 51 min, without ``--record``).

.. code-block:: text

   SIGNOFF FAIL palawan_thp (not signed off): 20 passed; failed: ir, clocks, record; open: macros, routing, drc,
   lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   OPEN  slack   fail hold/func/FF: -0.007137 ns, u_coll/g_column[0].u_conveyor/u_item/q[187] QN to q[186] SI;
                 2 of 10879 endpoints miss (mbist and shift the same)
   OPEN  electrical  fail slew/func/SS: 46 pins over; worst u_control/u_reset/u_apb_rst_core_sync/_13_/B 0.5979 ns
   OPEN  lvs     fail shorts: 5 shorts, among distributor and peak engine nets, one with VSS
   OPEN  routing fail shorts: 12 shorts ... rules/Short/M6: 15 ..., all at the west edge of u_part4 but two at
                 u_part7's east edge
   OPEN  drc     fail rule/M6.AUX.3: 12 of 'M6 may not bend' at (37.15, 191.10) in palawan_thp and near
   OPEN  macros  fail lef/thp_partition: the obstructions on M6
   FAIL  ir      fail pending/*: nothing fails under the pending row palawan_thp:ir: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row palawan_thp:clocks: remove the row
   FAIL  record  figures differ from runs/signoff.csv, which holds t-route-4's

``ir`` and ``clocks`` fail only on their pending rows, which the run found nothing under; both rows are gone.
``record`` fails because the run was made without ``--record``, so ``runs/signoff.csv`` still holds the
figures of ``t-route-4``.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - ``t-route-4``
     - ``t-signoff-1``
   * - setup at SS, ``func`` and ``mbist``
     - -230.7 ps
     - +9.0 ps
   * - setup at SS, ``shift``
     - +337.2 ps
     - +351.1 ps
   * - hold at FF
     - -17.5 ps
     - -7.1 ps (2 endpoints)
   * - pins over the slew limit, SS
     - 584
     - 46
   * - port skew
     - 57.1 ps
     - 22.8 ps
   * - clock slew
     - 178.8 ps
     - 53.2 ps
   * - VDD / VSS drop at the top
     - 2.63% / not run
     - 1.647% / 1.566%
   * - LVS shorts
     - 2
     - 5
   * - DRC markers
     - 2 (M6.AUX.3)
     - 12 (M6.AUX.3)
   * - power
     - 639.5 mW
     - 620.8 mW (610.9 mW of it the SRAMs, an estimate)

Across both levels, ``make check-ir-split`` with ``p-signoff-1`` gives VDD 1.977% and VSS 2.306% (at most 3.0%).

Every open item but the two hold endpoints and the slew pins lies at one place: where the west strip meets the
spine at the corner of ``u_part4``. The router's M6 wires there touch the top's M6 obstruction over the partition
and bend at its edge (M6.AUX.3), and the distributor's nets short to each other and to VSS beside the partition's
corner pins. The two hold misses are scan hops between neighbouring item registers of column 0's conveyor, which
the alignment put side by side.

Own checks on the same layout
-----------------------------

``scripts/check_flat_timing.sh`` in ``func`` on the sign-off's netlists and parasitics of both levels (the
partition's of ``p-signoff-1``):

.. code-block:: text

   PASS flat/setup/func/SS: WNS 8.1 ps, TNS 0.0 ps, u_part7/u_output/present_resp to
        u_coll/g_column[3].u_conveyor/u_item/q[220]/D
   PASS flat/hold/func/SS: WNS 16.9 ps
   PASS flat/setup/func/FF: WNS 219.0 ps
   FAIL flat/hold/func/FF: WNS -10.3 ps, TNS -164.2 ps, tone_in_data[0] to u_dist/in_data[0]/D

The hold miss at FF lies on the tone inputs. Flat, their input delay counts from the mean register arrival of
both levels, which the partitions' registers bring earlier than the top's own mean (444.4 ps at SS in the
sign-off of the top alone, where these paths pass), and the input register's tap in the west strip comes later
than either. ``mbist`` and ``shift`` were not run flat.

``scripts/check_clock.sh`` in ``func`` at SS on the sign-off's parasitics of both levels gives the figures of the
flow's extraction (``runs/t-eco-10.rst``): insertion 497.6 ps, skew 100.6 ps, ``apb_clk`` skew 23.1 ps.

``make check-scan`` on the final databases (the partition's of ``p-eco-7``, whose netlist the V1 step of
``p-drc-1`` left unchanged, and the top's of ``t-eco-10``): every chain traced as listed and every shift
simulation passed, the partition's 6 chains alone and the top's 52 (its 4 chains of 1,173, 1,173, 1,174 and 894
flops and the partitions' 48), 116 items.
