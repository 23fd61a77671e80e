t-repair-3: top placement within 50 ps
======================================

The top from synthesis through placement and timing repair at SS in ``func``, with the partition views of its
6_repair database (ideal clocks, placement parasitics), on the RTL that followed ``t-repair-2``. Four changes
went in, each against one of that run's misses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path in ``t-repair-2`` (slack)
     - Change
   * - core reset synchronizer to ``peak_ready`` (-85.9 ps)
     - ``peak_ready`` comes from a flop beside the east pins, so it rises and falls one cycle after the core
       domain leaves or enters reset. Reports are registered only while that flop is 1.
   * - ``u_peak/position`` to ``request_tone`` (-79.9 ps)
     - the replay search keeps a 32-bit mask of the entries still to visit and picks a one-hot first entry, so
       the tone is an and-or over the table in place of an encoder and a decoded multiplexer
   * - ``u_peak/s1_triple`` to the phase sum (-58.2 ps)
     - stage two sums bits 12 to 6 of rows 0 to 2 alone and keeps the carry out of bits 5 to 0 in two flops per
       entry, which stage three adds (64 flops more)
   * - ``tone_in_data`` to ``u_dist/spine_valid`` (-52.0 ps in run 1 of ``t-repair-2``)
     - the symbol start sent at the port edge has a flop of its own, ORed into ``dist_valid`` after the flops

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``t-repair-2`` run 2
     - ``t-repair-3``
   * - WNS after placement
     - -295.2 ps
     - -79.7 ps
   * - WNS / TNS after repair
     - -85.9 / -446.9 ps
     - -3.5 / -3.5 ps
   * - cells (partitions and macros included), SLVT share
     - 41,441, 3.5%
     - 40,027, 0.2%

The one failing endpoint after repair is ``u_coll/g_strip[0].ready_strip[3]`` to ``u_part3/coll_ready``, about
500 ps of buffered wire from the north strip plus 403 ps of setup inside the partition's view. Next come
``ready_strip[2]`` to ``u_part2`` (+0.6 ps), ``u_coll/count[0]`` to the queue entries (+1.5 ps) and the APB
reset synchronizer to ``request_tone`` (+1.9 ps). ``mbist`` gives the same -3.5 ps on the same path, and
``shift`` +22.8 ps (``apb_paddr`` to ``apb_prdata``; the scan inputs have about +5,000 ps). The bench passes
every run on this RTL. The fanout of ``u_peak/s1_sample`` (about 640 ps of buffer tree from one flop to 32
entries after placement) is cleared only by repair, and copies of that register would be the sturdier fix.
Placement took 47 minutes with the east fence, repair 8.7 minutes. These figures use placement parasitics and
ideal clocks. The clock tree and routing follow in later runs.

t-repair-4: the same on the committed RTL
-----------------------------------------

After ``t-repair-3``, ``peak_ready``'s flop was changed to copy the core reset synchronizer's second stage
(commit ``8ca364c``). The top was run again from synthesis through repair on commit ``c6cc189`` with the same
partition views.

.. list-table::
   :header-rows: 1

   * - Mode at SS
     - WNS after placement
     - WNS / TNS after repair
   * - ``func``
     - -73.2 ps
     - +2.3 / 0 ps
   * - ``mbist``
     -
     - +2.3 / 0 ps
   * - ``shift``
     -
     - +18.0 / 0 ps

The worst paths after repair run from ``u_control/u_cmd_core/response_error`` into the APB read data
(``u_control/u_apb_regs/rdata``, +14.8 ps against the 1 ns bound of the clock-domain crossing). The run had 40,792
cells after repair, 0.3% of them SLVT.
