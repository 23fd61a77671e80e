t-place-10: a root trunk along the strips and balanced taps
=========================================================

The placement and repair of ``t-place-9`` (RTL of ``4080510``), with a new clock tree stage, from the tree
through global routing with ``make THREADS=6 TOP_PARTITION= top-groute``. Tree stage 12 min, global route
11 min (peak 4.1 GB).

Cause
-----

In ``t-route-3`` hold repair had strung 20 to 25 buffers (about 900 ps) on paths inside the peak engine, and
those buffers set its setup misses. The worst path, ``u_peak/g_phase[12].high_q[1]`` -> ``u_peak/s3_quadrant[25]``
(-471.9 ps extracted), held 23 hold buffers, because the capture register hung on ``tap_west_4`` behind seven
of the builder's root balancing buffers (``delaybuf_181`` to ``delaybuf_187``), two of which drove 42 fF of wire
after being moved off ``u_part4``, while the launch register hung on ``tap_west_2``:

.. code-block:: text

   1  41.7  17.7 1388.6 ^ delaybuf_186_core_clk/Y (BUFx16f_ASAP7_75t_SL)
   2  41.5  98.2 1486.8 ^ delaybuf_187_core_clk/Y (BUFx16f_ASAP7_75t_SL)
   2  23.4  88.8 1575.6 ^ delaybuf_184_core_clk/Y (BUFx16f_ASAP7_75t_SL)

Of the 1,994 failing endpoints of ``t-route-3``, the largest groups were the north row's response registers
(264, -333.6 ps, launch 222 ps after capture), the output queue's entries (693, -70.7 ps) and the peak engine's
phase registers (346, down to -193.0 ps).

Fix
---

``flow/palawan_thp/cts.tcl`` keeps the builder's trees below the 33 taps and replaces everything above them
(163 buffers and a dummy load) by a trunk of 53 ``BUFx16f`` buffers, 60 um apart, along the south strip, the west
and east strips, the centre channel, the spine and the north strip. Each tap hangs on the nearest trunk buffer.
A chain of ``BUFx2`` buffers beside each tap then brings the mean arrival of its registers at SS to the latest
tap's, or to the partitions' pins plus 300 ps if that is later, in two rounds (the second with each tap's own
delay per buffer). The partition trunk is unchanged, and fed from the port.

.. code-block:: text

   tap balance: taps 139.1 to 585.6 ps, partition pins 288.3 ps, target 588.3 ps
   tap balance: 470 pads, taps 582.9 to 609.3 ps, partition pins 288.3 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-9``
     - ``t-place-10``
   * - core_clk registers at SS, after the tree
     - 584.4 to 795.4 ps, mean 628.3
     - 579.4 to 656.5 ps, mean 593.2
   * - core_clk registers at FF
     - 412.6 to 595.8 ps
     - 366.6 to 434.5 ps
   * - partition clock pins at SS
     - 297.0 to 298.8 ps
     - 287.4 to 289.3 ps
   * - hold before the tree's repair, SS and FF
     - -205.5 ps, -188.4 ps (TNS -51,692 ps)
     - -41.0 ps, -51.8 ps (TNS -14,127 ps)
   * - setup after the tree's repair, SS
     - -391.6 ps, TNS -180,251 ps
     - -271.9 ps, TNS -99,102 ps
   * - first global route, SS setup and FF hold
     - -486.3 ps (TNS -101,252 ps), -47.0 ps
     - -221.6 ps (TNS -20,913 ps), -8.9 ps
   * - after the global route's repair, SS setup and FF hold
     - -435.8 ps (TNS -116,014 ps), -61.0 ps
     - -182.7 ps (TNS -25,600 ps), -15.3 ps
   * - cells after the tree, SLVT share
     - 53,683, 3.9%
     - 50,481, 5.2%
   * - global route overflow, first and second route
     - 0, 113
     - 0, about 90 (same nets)

The register spread at SS falls from 211 ps to 77 ps, and the hold misses that the tree leaves before its repair
fall to a quarter. With fewer hold buffers on the data paths, setup after the global route's repair improves by
253 ps.

After the tree, the failing endpoints at SS (1,034, placement parasitics) are mostly in the collector:

.. code-block:: text

   endpoints   WNS      TNS        group
     711    -160.5   -84,776   u_coll/g_entry[].entry_q[]   (from g_strip[0].valid_q through the push select)
     124     -95.6    -3,562   u_coll/g_strip[].g_pair[].response_q[]
      13    -193.6    -1,862   east_peak_data[]             (peak_data input, register placed at the west end)
      64    -101.4    -1,761   tone_out_data                (read_select fanout of 711 gates)
       8    -271.9    -1,156   u_coll/g_strip[].ready_strip[]
       4    -238.6      -548   u_coll/g_strip[].last_grant[]

The worst path, ``g_strip[0].valid_q`` -> ``g_strip[0].ready_strip[0]``, runs from the north strip to the grant
estimate's gates, placed by the queue at the east end, and back, through 660 ps of repeated wire. The second
global route keeps about 90 gcells of overflow on the same peak engine and distributor nets at the west edge of
``u_part0`` and ``u_part4`` as ``t-place-9``, since the placement is the same.

Not checked: the routed database (``t-route-4``), and the tree at FF before the partitions' own trees.
