t-place-5: the peak engine in the west strip
============================================

``t-place-4`` showed that the peak engine (16,893 cells, 2,062 um2 of cell area) needs more height than the
north strip gives: its fence there is 14 um tall between the north merge band and the die's edge, and the
timing-driven placer packed it into the strip's west 250 um, where its own horizontal wires overflowed M2, M4
and M6. A five-iteration route of that placement (``t-groute-7``) left 2,761 gcell edges of overflow.

The same placement stage was read for what else it shows. The west strip (35 um x 406 um, 14,200 um2 of fence)
held only the distributor, 3,092 cells and 435 um2, spread along the tone input pins. The engine's partners are
on that side of the die: the distributor takes its 128-bit steps and replays, and the APB register file in the
south-west corner drives the 384-bit reserved-tone table that both read. Only the 33-bit peak report comes from
the east edge, through the register ``east_peak_*``.

Change
------

``flow/palawan_thp/place.tcl``: the peak engine joins the west strip's fence (``west_input``) instead of the
north strip's, whose fence is dropped (an empty fence stopped global placement with GPL-0304, a divergence at the
first iteration). Every other fence is as in ``t-cts-5``. The run was made on scratch copies of the top's scan
database and views at 6 threads (place, repair, tree), each stage judged by a global route of the stage's
database with the flow's layer adjustments.

Results
-------

The engine settled in the west strip at x 1 to 36 um and y 2 to 189 um, beside the corner that the table comes
from, and the distributor kept the strip's full height.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-cts-5`` (engine in the north strip)
     - ``t-place-5`` (engine in the west strip)
   * - register-to-register slack after placement, ideal clocks
     - -125.6 ps
     - +255.2 ps
   * - WNS after repair
     - -265.6 ps
     - -337.1 ps (reset paths, below)
   * - one-iteration overflow after repair
     - 4,516
     - 1,936
   * - WNS and TNS after the tree, SS
     - -354.2 ps, -379,112 ps
     - -433.3 ps, -578,596 ps
   * - hold after the tree, SS and FF
     - +10.7 ps, +9.6 ps
     - +24.6 ps, +10.0 ps
   * - cells after the tree, SLVT share
     - 49,555, 6.2%
     - 47,960, 5.6%
   * - overflow after the tree: 1 / 5 / 20 iterations
     - not run / 2,761 / not cleared in 30
     - 2,702 / 684 / 341

After 20 iterations (6 minutes) 312 of the 341 edges lie on one net, ``net55573``, a clock net of
``core_clk_regs`` between the repeater ``max_length55578`` in the channel east of ``u_part4`` (223.2, 92.1 um)
and ``wire55576`` in the west strip (34.8, 92.1 um): the tree's repair buffered the branch to the west strip's
leaf buffers in a straight line across ``u_part4``, and ``flow/palawan_thp/legalize.tcl`` moves only cells, so
the wire between two legal repeaters still crosses the partition, where M4 and M6 have no capacity. The other 29
edges sit at the south-west corner, where the table, the host command and the APB register file's nets turn
from the south strip into the west strip. None is left on the peak engine's own nets.

The worst paths after the tree are not the engine's: the synchronous reset from
``u_control/u_reset/u_core_rst_sync/chain[2]`` to the north row's merge registers and their clock gate (1,283 ps
of arrival through 16 repeaters across the die, -433.3 ps), and the north row's host responses into
``u_coll/response_data`` in the south strip (-411.4 ps). Both were the worst paths of ``t-cts-5`` as well; they
are the top's timing work that placement alone does not reach.

Decision
--------

The change is kept: ``flow/palawan_thp/place.tcl`` places the engine in the west strip, and
``flow/palawan_thp/groute.tcl`` runs 20 congestion iterations instead of 5 (``t-groute-9``).
