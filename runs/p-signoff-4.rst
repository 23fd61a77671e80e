p-signoff-4: the partition signed off again with the response wait bound
========================================================================

The wait bound of the response hold-off (commit ``444484b``) is top logic in the collector, so the partition's
RTL, constraints and layout are those of ``p-signoff-2``. Its sign-off was run again on the same layout:
``signoff run -j 3 --record --out FOLDER signoff/thp_partition.toml`` on commit ``b1ab491``, 1,679 s beside the
top's sign-off run. The output folder lay outside the build, so that the flat check and the clock check of
``t-signoff-6``, which read the partition's netlist and parasitics from ``build/signoff/thp_partition``, ran
against ``p-signoff-3``'s extraction of the same layout.

.. code-block:: text

   SIGNOFF PASS thp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=37 synth_cells=47244 cell_area_um2=7131.6 power_mw=76.31
            setup_slack_ns=0.021645 hold_slack_ns=0.013018 timed_endpoints=36654 exceptions=10

Every figure equals ``p-signoff-3``'s.
