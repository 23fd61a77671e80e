t-place-15: the conveyor top with the spine trunk, at global route
==================================================================

``t-place-14`` with three changes, against the views of the routed partition ``p-route-4``
(``make top-groute THREADS=6``, commit ``a2a763e``):

- the core_clk and apb_clk trunk from the spine's centre with balanced taps (``flow/palawan_thp/cts.tcl``, proven
  on older placements in ``t-cts-6``) in place of the strip trunk with padded taps;
- ``step_soon`` given by the peak engine for both values of ``window_open`` and selected beside the
  ``tone_in_ready`` register, so that the port's tone 4095 decode no longer passes through the peak engine
  (``tone_in_data`` to ``u_dist/ready_q``, 12 levels). The change was proved equivalent to the previous RTL with
  Yosys (``equiv_make``, ``equiv_simple -seq 3``, ``equiv_induct``: 38,085 of 38,085 cells, partitions as black
  boxes), and the same proof fails on a copy with ``window_kept`` in place of ``window_opened``;
- the port-edge symbol start takes its parity from the port's parity register, so that the spine parity
  register no longer waits for the tone index decode.

.. code-block:: text

   built slow core_clk: registers 3441, insertion 519.9 to 581.8 ps, mean 553.8
   built slow apb_clk: registers 894, insertion 324.1 to 345.2 ps, mean 336.5
   routed slow: setup wns -75.2 tns -1826.3, hold wns 7.9 tns 0.0
   repaired slow: setup wns -43.8 tns -389.8, hold wns -24.4 tns -24.4
   repaired fast: setup wns 165.2 tns 0.0, hold wns -15.0 tns -23.8

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-14``
     - ``t-place-15``
   * - after the tree's repair, SS (TNS)
     - -94.2 ps (-7,453 ps)
     - -19.2 ps (-47 ps)
   * - first global route, SS (TNS)
     - -123.1 ps (-8,716 ps)
     - -75.2 ps (-1,826 ps)
   * - after the global route's repair, SS (TNS); hold at SS and FF
     - -64.6 ps (-503 ps); -17.7 ps at FF
     - -43.8 ps (-390 ps); -24.4 ps, -15.0 ps
   * - global route overflow
     - 12
     - 169 (M6 138, M7 31)
   * - top register insertion at SS
     - 624.7 to 681.2 ps (strip trunk, ``t-place-13``)
     - 519.9 to 581.8 ps

Failing endpoints after the global route's repair, grouped:

.. code-block:: text

   1   -43.8  u_peak/request_tone[] -> u_dist/u_spine_data_gate/u_icg
   18  -31.8  u_peak/u_multiples/q[] -> u_peak/s3_quadrant[]
   1   -20.3  tone_out_ready -> u_coll/u_east/u_output/u_gate/u_icg (and three copies, down to -0.2)
   2   -18.1  u_dist/g_return[].g_hop[].credit_q[] -> u_dist/g_return[].g_hop[].credit_q[]
   1    -8.4  u_peak/s3_round_step -> u_dist/spine_data[]
   1    -6.1  u_part3/coll_resp -> u_coll/g_column[].u_conveyor/u_item/q[]

The port paths of ``t-place-14`` into ``ready_q`` and the spine parity are gone, and ``tone_out_ready`` to the
output gate is down from -67.0 ps to -20.3 ps. Three causes are visible in the paths:

- the credit return's hop 3 register drives hop 2's reset gate through an inverter that stayed in the west
  strip (x = 36 um), so the hop crossed the spine twice (x = 620 to 36 to 413 um). Only the gate next to a stage
  register followed it into the spine fence;
- the spine data gate's enable leaves the distributor's arbitration at x = 35 um and reaches the gate at x = 167
  um beside its 204 registers (71 ps of wire);
- the peak engine's quadrant logic sits 50 to 70 um south of its registers, between them and the reserved-tone
  table, and reaches it through three BUFx2 of about 100 ps each.

The overflow lies on gcells at x = 37 um, the west edge of the first column, where the top's M6 and the
partitions' obstruction meet (``8_groute.congestion.rpt``, six entries after the repair). The database was routed
in detail as ``t-route-6``.
