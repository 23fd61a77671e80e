t-route-6: the conveyor top routed in detail
===========================================

The global route of ``t-place-15`` (RTL of ``a2a763e``, views of ``p-route-4``, spine trunk) through the
detailed route (``make top-route TOP_PARTITION= THREADS=8``, 25 iterations, 3 h 26 min, peak 12.4 GB). The
first hour shared the machine with the partition's ECO and a placement, which slowed the early iterations.

.. code-block:: text

   9_droute violations by iteration   29,590  10,577  10,782  1,959  973  718  593  525  507  497  450  454  426
                                      380  358  337  327  1,354  619  498  403  370  298  273  251
   routed slow: setup wns -118.0 tns -4334.0, hold wns -57.5 tns -254.7
   routed fast: setup wns 177.6, hold wns -38.0 tns -553.1
   cells 45876, SLVT 2.6%

The 251 violations left are 162 shorts, 48 spacing and 41 end-of-line or cut-spacing markers, 174 of them on M3,
and 203 lie in the west strip between y = 100 and 200 um, where the distributor's and the peak engine's logic
sits beside the first column.

Failing endpoints on the flow's extraction, grouped:

.. code-block:: text

   setup  63  -118.0  u_peak/u_multiples/q[] -> u_peak/s3_quadrant[]
   setup   1  -101.1  u_peak/request_tone[] -> u_dist/u_spine_data_gate/u_icg
   setup   3   -41.7  u_part3/coll_resp -> u_coll/g_column[].u_conveyor/u_item/q[]
   setup  32   -39.8  u_peak/s3_round_step -> u_dist/spine_data[]
   setup   2   -39.5  u_dist/g_return[].g_hop[].credit_q[] -> u_dist/g_return[].g_hop[].credit_q[]
   setup   6   -32.3  u_part5/coll_data[] -> u_coll/g_column[].u_conveyor/u_item/q[]
   setup   3   -29.5  u_peak/pending[] -> u_peak/request_tone[]
   hold SS 1  -57.5  u_control/u_enable_sync/chain[] -> u_control/u_mbist/address[]
   hold FF 43  -23.0  tone_in_data[] -> u_dist/in_data[]

Setup reads 74 ps worse than at the global route's repair (-43.8 ps), most of it in the peak engine's quadrant
sums, the broadcast that ``t-place-18`` splits into four copies. The worst hold misses at SS end in the MBIST
sequencer's registers.

ECO
---

``make top-eco TOP_PARTITION= THREADS=6``. The repair session (``9_eco_repair``, 399 s) works on the routed
SPEF for its first report and on placement estimates after its design repair:

.. code-block:: text

   routed slow: 1318 pins over their slew or capacitance limit
   repaired slow: setup wns 1.1 tns 0.0, hold wns 21.8 tns 0.0
   repaired fast: setup wns 180.2 tns 0.0, hold wns 5.0 tns 0.0
   repaired slow: 4 pins over their slew or capacitance limit
   eco: 1687 new or resized cells
   eco: 2833 nets rerouted

Its detailed route (``9_eco``) left 71,662, 46,069 and 44,843 violations after its first three iterations,
against 29,590, 10,577 and 10,782 for the whole route's, and was stopped there, so no routed figure of the ECO
exists. The stage destroys the wires of every net whose pins changed or moved and routes them on their old
guides; where the 2,833 nets and the new violations lie was not examined. ``t-eco-4`` on ``t-route-4`` had 636 new or resized cells and 1,201 rerouted nets, and reached 14
violations.
