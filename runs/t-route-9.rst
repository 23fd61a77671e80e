t-route-9: the north channels closed, routed in detail
=====================================================

The global route of ``t-place-20`` through the detailed route (``make top-route TOP_PARTITION= THREADS=8``, 24
iterations, 61 min, peak 12.0 GB; it shared the machine with the ECO of ``t-route-8``).

.. code-block:: text

   9_droute violations by iteration   26,452  7,795  7,174  1,090  500  383  282  208  169  139  120  114  110
                                      99  94  91  88  235  87  62  60  60  53  53
   routed slow: setup wns -69.8 tns -4826.3, hold wns -1.0 tns -1.0
   routed fast: setup wns 222.9 tns 0.0, hold wns -29.7 tns -354.0
   routed slow: 224 pins over their slew or capacitance limit (t-route-8: 343)

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - ``t-route-8``
     - ``t-route-9``
   * - setup at SS (WNS, TNS)
     - -140.5 ps, -5,552 ps
     - -69.8 ps, -4,826 ps
   * - hold at FF (WNS)
     - -21.9 ps
     - -29.7 ps
   * - pins over the slew or capacitance limit, SS
     - 343
     - 224
   * - vertical M3 runs over 100 um: within the channels' x ranges (both rows), in the whole top
     - 110, 195
     - 32, 114
   * - nets with over 100 um on M2 and M3
     - 706
     - 626

Failing endpoints, grouped:

.. code-block:: text

   setup  56  -69.8  u_part5/coll_resp  -> u_coll/g_column[].u_conveyor/u_item/q[]
   setup 126  -55.0  u_part7/coll_valid -> (same)
   setup  30  -36.1  u_part6/coll_resp  -> (same)
   setup  13  -24.2  u_peak/s3_round_step -> u_dist/u_spine_data_gate (gate copies' enables) and spine_data[]
   setup   1  -18.8  u_dist/in_data[] -> u_dist/spine_slot[0]
   hold FF 32 -29.7  scan paths and tone_in_data[] -> u_dist/in_data[]

The channel between columns 0 and 1 has no long M3 run left. The runs counted in the channels' x ranges also
include the south row's channels, which stay open, and the strips' edges next to the
partitions still carry long M3 runs (about 55 at the east strip's edge). The worst paths are still the south
partitions' response and valid flags into the conveyor, now at half the miss. Where their wires run was not
read in this run.
