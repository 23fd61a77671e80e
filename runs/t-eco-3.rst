t-eco-3: ECO on t-route-4 in two sessions, wider margins
=========================================================

``t-eco-2`` split in two stages, ``9_eco_repair`` (repairs, legalization, incremental global route) and ``9_eco``
(detailed route, extraction), with margins of 20% for slew and capacitance and 10 ps for hold, run with
``make THREADS=6 TOP_PARTITION= -o top-route top-eco`` while other work loaded the machine to 14 to 16.

.. code-block:: text

   build/flow/palawan_thp/9_eco_repair: 304 s, peak 4.5 GB
   build/flow/palawan_thp/9_eco: 10594 s, peak 11.4 GB

The repairs inserted 365 buffers in 312 nets for slew, 64 for setup and 122 for hold, 841 new or resized cells
against 636, and 1,611 nets lost their wires.

Route
-----

The first route stopped in its third iteration, on a register that the ECO had left in place:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coll/g_strip\[0\].g_pair\[0\].response_q\[96\]$_SDFF_PN0_/D does not have access point
   Error: eco_route.tcl, 8 DRT-1231

``flow/palawan_thp/eco_route.tcl`` now catches the error, reads the pin from the router's output, destroys the
wires of that cell's five nets and routes again, at most three times. Run again that way, the route passed the
same point and ran its 25 iterations in 2 h 1 min, but stalled:

.. code-block:: text

   violations after iteration   0       1      2      10     16     24
   t-eco-2                      16,322  1,566  1,072  53     19     14
   t-eco-3, first route         19,592  1,868  stopped
   t-eco-3, second route        21,210  3,362  2,746  1,491  1,485  1,482

Of the 1,482 left, 736 are shorts and 406 end-of-line keep-outs, mostly on M2 and M3, in the north strip at x 400
to 500 um (528 markers, where the north row's response registers and the hold buffers stand), at the west strip's
south end and in the south strip at x 450 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - ``t-route-4``
     - ``t-eco-2``
     - ``t-eco-3``
   * - pins over the slew limit, SS / FF
     - 584 / 200
     - 18 / 22
     - 15 / 4
   * - setup at SS (WNS, TNS)
     - -230.7 ps, -53,021 ps
     - -232.0 ps, -40,221 ps
     - -225.5 ps, -53,612 ps
   * - hold at FF (WNS)
     - -17.5 ps
     - -1.7 ps
     - -11.3 ps
   * - router violations
     - 45
     - 14
     - 1,482
   * - peak memory
     - 12.4 GB (route)
     - 26.2 GB
     - 4.5 GB and 11.4 GB

The split keeps the router within 12 GB. The wider margins bought three fewer slew pins and cost the route its
convergence, and hold at FF came out worse than with 5 ps, on nets that the stalled route left detoured. The
margins go back to 10% and 5 ps (``t-eco-4``).
