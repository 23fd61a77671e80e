t-place-8: grant copy beside the queue control, and taps in the top's clock tree
=============================================================================

Commit ``3718753`` changed the collector for three of ``t-route-2``'s worst paths: a response register for each
pair of partitions instead of one for the row (``u_part3`` -> ``g_strip[0].response_q``, -301.3 ps), a copy of
each strip's grant (``|ready_strip``) beside the merge register's clock gate (``ready_strip`` -> merge clock gate,
-318.2 ps), and a second copy of both strips' grants as a two-bit register for the queue control's grant
estimate (``ready_strip`` -> estimate -> ``last_grant``, -218.9 ps). The copies are ``thp_flag_copy``, a register
with the original's next state and reset, kept apart from the original by synthesis because it is a unit of its
own. The bench passed all twelve runs with unchanged figures (221.7 Mtone/s, latency 43 cycles, MBIST 5,270
cycles), and ``signoff run --only lock,design,bench,mutants,coverage`` passed with mutants 27 of 30 and 16 of 20.

The clock tree (``flow/palawan_thp/cts.tcl``) gained taps: the root's sinks in each strip, the spine and the
channels are cut into groups no wider than 100 um, each with a buffer at its centroid, so that the builder's
H-tree ends at a tap beside its registers instead of over a partition. Trials of the tap scheme alone on
``t-route-1``'s repaired database (``build/flow/t_route_1/6_repair.odb``, tree only, placement parasitics):

.. code-block:: text

   t-route-1's tree as built     slow core_clk: insertion 529.5 to 813.3 ps, mean 623.6
   with taps                     slow core_clk: insertion 611.7 to 770.1 ps, mean 706.9
                                 fast core_clk: insertion 432.6 to 564.9 ps, mean 503.5
   -delay_buffer_derate 0.5, 0   unchanged to the tenth of a picosecond

The flow ran with ``make THREADS=12 TOP_PARTITION= top-groute`` against the final views of ``p-eco-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-7``
     - ``t-place-8``
   * - register-to-register slack after placement, ideal clocks
     - +154.5 ps
     - +134.5 ps
   * - WNS after repair
     - -360.5 ps
     - -586.2 ps
   * - WNS and TNS after the tree, SS
     - -368.7 ps, -169,246 ps
     - -583.8 ps, -182,229 ps
   * - setup after the tree, FF
     - n/a
     - -298.2 ps
   * - hold after the tree, SS and FF
     - +16.8 ps, +9.6 ps
     - +16.6 ps, +9.4 ps
   * - core_clk insertion after the tree, SS
     - n/a
     - 724.1 to 933.4 ps, mean 812.1; partition clock pins 557 ps
   * - cells after the tree, SLVT share
     - 48,100, 3.9%
     - 51,188, 4.2%

The first tree stage stopped on a Tcl error after its repair, because the script was edited while it ran; the
stage was run again on the same repaired database with the edited script (``7_cts``, 931 s).

Every failing path in the tree's report starts at ``g_strip[0].valid_q`` in the north strip and ends at the
grant copy beside the queue control, at ``last_grant`` or at ``ready_strip``:

.. code-block:: text

   g_strip[0].valid_q (north strip)           881.5
   -> take and estimate at the queue control  1461.4   wires of 130 ps at each of two crossings
   -> pick and grant in the strip             1793.3
   -> |grant to u_queue_granted (east)        2365.2   slack -583.8 ps

The grant estimate depends on both strips' valid flags, which stay in the strips, so a copy of the grants beside
the queue control adds a third crossing of the die to the loop instead of taking one away.

Fix
---

Commit ``4080510`` takes the queue-side copy out: the estimate reads the strip's own grant copy, a single register
beside the strip's grant logic instead of the ready registers of four partitions. The output queue's select is the
south strip's take alone (valid, and first or alone), without the count, since an entry loads only on a push.
The bench again passed all twelve runs with unchanged figures. The flow runs again from synthesis as
``t-place-9``.
