p-signoff-3: the partition signed off again with the response hold-off
======================================================================

The response hold-off (commit ``caaaf96``) is top logic in the collector, so the partition's RTL, constraints and
layout are those of ``p-signoff-2``. Its sign-off was run again on the same layout, as the block's release asks
after any RTL change: ``signoff run -j 4 --record signoff/thp_partition.toml`` on commit ``e661632`` with the
hold-off's RTL in the working tree, 1,639 s beside the top's ECO round.

.. code-block:: text

   SIGNOFF PASS thp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=37 synth_cells=47244 cell_area_um2=7131.6 power_mw=76.31
            setup_slack_ns=0.021645 hold_slack_ns=0.013018 timed_endpoints=36654 exceptions=10

Every figure equals ``p-signoff-2``'s, and ``runs/signoff.csv`` kept its partition rows.
