p-signoff-1: the partition signed off
=====================================

The sign-off command on the final layout of ``p-drc-1`` (``p-eco-7`` with the V1 corner step of
``flow/final.tcl``; RTL of ``7a49dfb``, flow of ``a2c8a17``): ``signoff run -j 4 signoff/thp_partition.toml``,
19 min, in a checkout of ``a2c8a17`` whose build held that layout. The lock check was not applicable there (the
checkout had no locked limits beside it); ``signoff lock`` passes in CI on the same files.

.. code-block:: text

   SIGNOFF PASS thp_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_latency_cycles=37 synth_cells=47244 die_area_um2=31659 core_area_um2=30895 cell_area_um2=7139.1
     wire_length_um=4.1621e+05 power_mw=76.36 period_ns=1 setup_slack_ns=0.015335 hold_slack_ns=0.01498
     timed_endpoints=36675 exceptions=10 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup, func and mbist, SS
     - +15.3 ps, core_rst_n to an input gate copy's enable
     - 0
   * - hold, FF
     - +15.0 ps, dist_slot[0] to in_slot[0]
     - 0
   * - hold, SS
     - +22.8 ps, scan_in[2] to an output head register's scan input
     - 0
   * - port register skew, SS
     - 14.2 ps (612 port registers)
     - 50 ps
   * - register clock slew, TT
     - 37.4 ps
     - 60 ps
   * - slew, SS
     - 297.4 ps worst, no pin over
     - 320 ps
   * - static IR drop, VDD / VSS
     - 0.330% / 0.740%
     - 0.75%
   * - power, workload at TT
     - 76.36 mW (estimate: the SRAMs' power is Liberty's only)
     - none
   * - DRC
     - no judged marker on 65 of 324 windows
     - 0
   * - mutants
     - pass; survivor 3 (``thp_booth_digits.v`` line 26) argued equivalent in tests/cases/README.rst
     - none

The project's checks on the same layout, in the same checkout:

.. code-block:: text

   make check-sram-slack (extracted SS):  16 passed, 0 failed; worst out 206.1 ps, in 276.7 ps (at least 25; estimates)
   make check-clock CLOCK_DB=final.odb CLOCK_LEVEL=thp_partition:  18 passed, 0 failed;
     insertion 262.1 ps SS, 200.3 ps FF; skew 42.1 ps SS, 54.5 ps FF (at most 600 and 100)
   scripts/check_scan.sh thp_partition:  12 passed, 0 failed (six chains of 901 and 902 flops)

The VSS drop stands 0.01 point under its limit, at a clock buffer of the tree's lower levels. The views that the
top reads were written from ``p-eco-7``'s final layout, before the V1 step moved two vias; the top's runs name
them so.
