t-place-18: the enable register and the multiples copies, at global route
=========================================================================

``t-place-17`` with the RTL of ``7a49dfb``: the core's enable request registered after its synchronizer, and
four copies of the peak engine's multiples register, each feeding eight entries (core flops 3,441 to 3,520,
32,673 cells after synthesis). Views of ``p-eco-7``, constraints and placement rule of ``t-place-17``
(``make top-groute TOP_PARTITION= THREADS=6`` in a build of its own).

.. code-block:: text

   built slow core_clk: registers 3520, insertion 520.5 to 580.3 ps, mean 550.9
   built slow: partition clock pins 247.1 247.3 246.3 245.2 247.2 247.5 246.7 245.1 ps
   routed slow: setup wns -35.2 tns -173.6, hold wns -2.2 tns -2.4
   repaired slow: setup wns -19.5 tns -42.9, hold wns 37.4 tns 0.0
   repaired fast: setup wns 162.9 tns 0.0, hold wns 10.3 tns 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-15``
     - ``t-place-17``
     - ``t-place-18``
   * - after the tree's repair, SS (TNS)
     - -19.2 ps (-47 ps)
     - -17.0 ps (-44 ps)
     - -14.4 ps (-25 ps)
   * - after the global route's repair, SS (TNS)
     - -43.8 ps (-390 ps)
     - -90.0 ps (-664 ps)
     - -19.5 ps (-43 ps)
   * - hold after the global route's repair, SS and FF
     - -24.4 ps, -15.0 ps
     - +2.3 ps, +5.5 ps
     - +37.4 ps, +10.3 ps
   * - global route overflow
     - 169
     - 42
     - 0

Failing endpoints after the global route's repair:

.. code-block:: text

   1   -17.2  tone_out_ready -> u_coll/u_east/u_output/u_gate/u_icg (-1.1 at its first copy)
   1   -13.5  u_peak/g_multiples[].u_multiples/q[] -> u_peak/s3_quadrant[]
   1    -3.8  u_peak/s3_round_step -> u_dist/u_spine_data_gate/u_icg
   1    -2.6  u_dist/spine_kind[] -> u_dist/ready_q

Both RTL changes removed the paths they were made for: the enable synchronizer is gone from the list, and the
quadrant misses fell from 29 endpoints at -40.0 ps to one at -13.5 ps. The global route has no overflow.

The tree shows a fault of the top's clock script. The partition pins arrive within 2.4 ps of each other, but the
top's taps were balanced to the pins' mean plus a fixed 300 ps, the lead of the older partition tree, while the
partition's registers now lie 195.9 ps behind their pin on average (``p-eco-7``'s slow view session). The top's
registers therefore come about 100 ps after the partitions'. The partition's view session now writes its lead,
and a tree balanced to it was tried and rejected (``t-cts-7``). This placement goes on to detailed route with the
300 ps lead (``t-route-7``), whose tree and global route repeat these figures exactly.
