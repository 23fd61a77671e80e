t-place-19: clock gates as leaves of the top's tree, slew margin at global route
==============================================================================

``t-place-18``'s placement (RTL of ``7a49dfb``, views of ``p-eco-7``) with two changes in the top's flow, built
again from the clock tree (``make top-groute TOP_PARTITION= THREADS=3`` in a build of its own):

- Clock tree (``flow/palawan_thp/cts.tcl``): the clock gates' registers are hung on the gate's own clock for the
  build, so that the taps and the builder group them by place with the free registers; the leaves are then built
  again with the gate, or an ICGx8DC copy of it, in place of each leaf buffer of gated registers (at most 20
  registers a leaf), as in the partition. The taps are balanced to the partitions' mean register arrival, their
  pins' mean plus the 195.9 ps that ``p-eco-7``'s slow view session writes, in place of the fixed 300 ps lead. A
  tap moved to a shallower trunk node goes back to its column end if it came later there.
- Global route (``flow/palawan_thp/groute.tcl``): its design repair, on placement estimates, keeps a 20% margin
  on slew and capacitance. On ``t-place-18``'s global route, 301 pins read over their limit on the router's
  estimate where the placement estimate read 21 (up to 28% over, the APB register table's write data, the MBIST
  sequencer's and the conveyors' wide nets); the same repair with the margin left 20 (2,366 new cells, a
  scratch session on ``t-place-18``'s ``8_groute``).

.. code-block:: text

   clock gates taken off: 52, their registers: 3518
   leaves built again below 37 nets: 277 leaves, 229 of them gates or copies of the 52 gates
   gated registers outside the rebuilt leaves: 0 in 0 groups
   partition registers behind their clock pin: 195.9 ps
   core_clk taps: 323.1 to 487.1 ps before, 428.2 to 452.3 ps after, target 440.5 ps
   trunk buffers: 11 to the partition pins, 7 in the tap network, 34 on apb_clk, 76 shared by a node's taps and
     85 in the taps' own feeds
   built slow core_clk: registers 3520, insertion 426.3 to 480.9 ps, mean 444.0
   built slow: partition clock pins 246.9 246.4 247.7 246.9 246.9 245.9 247.2 246.9 ps
   built fast core_clk: registers 3520, insertion 300.6 to 363.7 ps, mean 321.3
   repaired slow: setup wns -22.0 tns -153.8, hold wns 22.4 tns 0.0
   routed slow: setup wns -39.7 tns -604.8, hold wns 10.0 tns 0.0
   repaired slow: setup wns -9.9 tns -65.7, hold wns 34.0 tns 0.0
   repaired fast: setup wns 180.4 tns 0.0, hold wns 4.7 tns 0.0
   global route overflow 0; slew or capacitance over the limit at SS: 14 pins on placement estimates, 18 on the
   router's estimate (a scratch session on 8_groute)

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimates after the tree)
     - ``t-place-18``
     - ``t-place-19``
   * - top registers, core_clk
     - 520.5 to 580.3 ps, mean 550.9
     - 426.3 to 480.9 ps, mean 444.0
   * - partition clock pins
     - 245.1 to 247.5 ps
     - 245.9 to 247.7 ps
   * - delay buffers at the taps (shared and own)
     - 115 + 87
     - 76 + 85
   * - setup after the global route's repair (TNS)
     - -19.5 ps (-43 ps)
     - -9.9 ps (-66 ps)
   * - hold after the global route's repair, SS and FF
     - +37.4 ps, +10.3 ps
     - +34.0 ps, +4.7 ps

The top's registers now come where the partitions' do: their pins at 246 ps plus the partition's 195.9 ps lead
is 442 ps, against the top's mean of 444.0 ps, and the latest top register arrives at 480.9 ps against 580.3 ps.
Across both levels this is an estimate from the views; ``make check-clock`` on the routed pair measures it.

Failing endpoints after the global route's repair (router's estimate, SS; the startpoint was read for the first
two only):

.. code-block:: text

   -9.9  u_part3/coll_resp -> u_coll/g_column[3].u_conveyor/u_item/q[45]   (AND2 at its D pin 100 ps of wire away)
   -7.8  u_coll/g_column[0].u_conveyor/u_item/q[49]
   -7.3  u_peak/s3_round_step -> u_dist/u_spine_data_gate/u_icg_leaf7/ENA (6 of the gate's 8 leaves)
   -1.9  u_coll/g_column[2].u_conveyor/u_item/q[37]
   -0.6  u_coll/g_column[0].u_conveyor/u_item/q[8]

The output gate's enable (``tone_out_ready``, -17.2 ps in ``t-place-18``) is off the list: its input delay is
counted from the registers' mean arrival, and the gate copies now stand beside their registers instead of about
100 ps ahead of them. The global route has no overflow, and this placement goes on to detailed route
(``t-route-8``).
