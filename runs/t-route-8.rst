t-route-8: the top with its clock gates as leaves, routed in detail
===================================================================

The global route of ``t-place-19`` through the detailed route (``make top-route TOP_PARTITION= THREADS=7``, 25
iterations, 71 min, peak 11.3 GB; the first 80 minutes of the session shared the machine with the detailed
route of ``t-place-18``, ``t-route-7``, which was stopped at its 20th iteration with 350 violations once this one
had finished).

.. code-block:: text

   9_droute violations by iteration   26,195  8,042  7,372  1,120  562  383  311  231  210  183  158  135  128
                                      120  114  102  99  216  104  90  76  75  75  67  67
   routed slow: setup wns -140.5 tns -5551.8, hold wns 0.4 tns 0.0
   routed fast: setup wns 195.8 tns 0.0, hold wns -21.9 tns -240.5
   routed slow: 343 pins over their slew or capacitance limit (t-route-6: 1,318)
   cells 47,924, SLVT 2.0%

Failing endpoints on the flow's extraction, grouped by start and end:

.. code-block:: text

   setup  11  -140.5  u_part5/coll_data[] -> u_coll/g_column[].u_conveyor/u_item/q[]
   setup  10  -106.5  u_part6/coll_data[] -> u_coll/g_column[].u_conveyor/u_item/q[]
   setup   7  -103.4  u_part2/coll_data[] -> (same)
   setup   8   -89.4  u_part7/coll_data[] -> (same)
   setup  42   -78.9  u_part5/coll_resp   -> (same)
   setup  23   -51.6  u_part6/coll_valid  -> (same)
   setup  ...          the other partitions' links, down to -1.9 ps
   setup   9   -15.4  u_peak/s3_round_step -> u_dist/u_spine_data_gate (gate copies' enables) and spine_data[]
   hold FF 24  -21.9  scan paths in the conveyors and the APB table, tone_in_data[] -> u_dist/in_data[]

Every setup miss worse than -16 ps is an output link of a partition into the conveyor in the north strip. The worst,
``u_part5/coll_data[36]`` into column 1's item register, spends 194.6 ps on one wire (588 ps slew at its end): from
the repeater in the spine it runs west along the spine on M4 into the channel between columns 0 and 1, up the
channel on M3 for 183 um and back east on M2 to the north strip. It does not cross ``u_part1`` on M7, as the
floorplan intends. 706 nets of the routed top have over 100 um on M2 and M3 (``t-route-6``: 736; a scratch script
reading the routed wires of ``9_droute.odb``), nearly all of them output links or their repeaters, about 182 um
each on M3, the height of a north partition. The north row's channels hold only tap cells and three clock buffers,
and the global router, which sees one layer over a partition and six in a channel, sends the links up the channels.
The global route's estimate had no path below -9.9 ps, so the routed wires of the worst link cost at least 130 ps
more than estimated.

The fix (``t-place-20``) blocks M3 and M5 in the north row's channels, except beside the few cells there, so
that the links cross the partitions on M7.
