t-repair-2: top placement after the east-edge and peak-engine changes
=====================================================================

Two runs of the top through placement and timing repair, each from synthesis, at SS in ``func`` with the
partition views of its 6_repair database (ideal clocks, placement parasitics). Run 1 added a register stage for
the peak reports beside the east pins, changed the output queue's count so that ``tone_out_ready`` feeds only
``count_valid`` and the read select, gave the reserved-tone table its own bound of three core cycles, and took
the scan ports out of ``func`` and ``mbist``. Run 2 added a split of the engine's phase sum over two stages, a
one-hot read select in the output queue and a fence of 5 um along the east pins for the 552 and-or cells that
drive ``tone_out_data`` and ``tone_out_parity``.

.. list-table::
   :header-rows: 1

   * - Run
     - 5_place WNS / TNS (ps)
     - 6_repair WNS / TNS (ps)
     - Worst path after repair
   * - ``t-repair-1``
     - -395.3 / -51,359
     - -198.5 / -3,229
     - ``peak_data`` to ``u_peak/s1_*``
   * - run 1
     - -495.3 / -83,486
     - -169.7 / -7,263
     - ``u_peak/s2_sample`` to ``s3_quadrant``
   * - run 2
     - -295.2 / -17,666
     - -85.9 / -446.9
     - core reset synchronizer to ``peak_ready``

The paths that run 1 removed (``peak_data``, ``tone_out_ready``, the table crossing, the scan ports) did not come
back in run 2. Run 2's remaining misses after repair:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - -85.9
     - ``u_control/u_reset`` core synchronizer to ``peak_ready``
     - the reset tree reaches an east pin through combinational logic
   * - -79.9
     - ``u_peak/position`` to ``request_tone``
     - replay search into the table multiplexer
   * - -58.2
     - ``u_peak/s1_triple`` to ``g_phase`` low sum
     - stage-two adder after the split

In ``mbist`` the same paths give the same figures. In ``shift`` the worst slack is +257.7 ps
(``apb_paddr`` to ``apb_prdata``). The fence made global placement take 49 minutes in place of 19. Run 2's
distributor change, which no longer sent the symbol start at the port edge, was taken back because the bench's
``peak`` run then saw a different drop count, so the RTL as committed differs from run 2's in the distributor
only. Run 2 did not meet the target of -50 ps, so the top's placed timing stays open.
