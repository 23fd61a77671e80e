t-eco-10: two ECO rounds on t-route-10, with the taps balanced on routed parasitics
====================================================================================

``make top-gds top-picture TOP_PARTITION= THREADS=8``, after ``t-route-10``. Two changes since ``t-eco-9``:

- The ECO measures each tap's registers on the routed parasitics and puts delay buffers in front of the taps that
  come early (``flow/palawan_thp/eco.tcl``), to the tree's target: the partitions' mean routed pin arrival plus
  their registers' lead behind the pin (195.9 ps).
- A second, smaller round (``9_eco2``: slew and capacitance margin 5%, setup 5 ps, hold 3 ps) repairs what the
  first round's route left. Each round's route keeps every wire but the changed nets' when the repair changed at
  most 300 cells, and routes every wire again after a larger repair.

First round (470 cells changed, every wire routed again, 24 iterations in 71 min, peak 10.0 GB):

.. code-block:: text

   eco: partition clock pins 229.4 to 244.0 ps routed
   eco: core_clk taps 383.7 to 496.4 ps routed, target 433.6 ps
   eco: apb_clk taps 258.9 to 335.9 ps routed, target 335.9 ps
   eco: 43 delay buffers in front of taps
   repaired slow: setup wns 18.0 tns 0.0, hold wns 26.9 tns 0.0
   repaired fast: setup wns 207.1 tns 0.0, hold wns 5.2 tns 0.0
   9_eco violations by iteration   18,738  5,385  5,022  796  293  238  218  205  161  161  131  99  88  88
                                   44  44  41  132  50  50  46  46  40  40  40
   v1 corners: 0 vias under 23 nm after 0 routes
   extracted slow: setup wns -1.0 tns -1.7, hold wns 21.9 tns 0.0
   extracted fast: setup wns 204.0 tns 0.0, hold wns -10.8 tns -16.3
   extracted slow: 88 pins over their slew or capacitance limit

Second round (114 cells changed, other wires kept, 24 iterations, 48 min with the repair, peak 21.3 GB):

.. code-block:: text

   eco: core_clk taps 421.8 to 495.8 ps routed, target 432.8 ps
   eco: apb_clk taps 333.0 to 347.0 ps routed, target 347.0 ps
   eco: 4 delay buffers in front of taps
   repaired slow: setup wns 11.7 tns 0.0, hold wns 25.5 tns 0.0
   repaired fast: setup wns 204.0 tns 0.0, hold wns 3.3 tns 0.0
   9_eco2 violations by iteration   2,898  200  123  83  51  51  38  38  27  27  27  27  27  25  31  29  29  29
                                    25  25  25  25  25  25
   extracted slow: setup wns 9.0 tns 0.0, hold wns 25.8 tns 0.0
   extracted fast: setup wns 205.9 tns 0.0, hold wns -7.1 tns -13.8
   extracted slow: 46 pins over their slew or capacitance limit

The final stage found no V1 corner pair (the ECO routes had checked for them) and only filled the rows
(101 s).

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - ``t-eco-9``
     - ``t-eco-10``, first round
     - ``t-eco-10``, second round
   * - setup at SS: WNS, TNS
     - -237.4 ps, -1,892 ps
     - -1.0 ps, -1.7 ps
     - +9.0 ps, 0
   * - hold at FF
     - -11.7 ps
     - -10.8 ps
     - -7.1 ps (TNS -13.8 ps)
   * - pins over the slew or capacitance limit, SS
     - 92
     - 88
     - 46
   * - router violations after the ECO
     - 56 (126 after the final stage)
     - 40
     - 25
   * - core_clk taps, routed
     - not measured
     - 383.7 to 496.4 ps before the delay buffers
     - 421.8 to 495.8 ps

The taps that come late cannot be helped by delay buffers. Column 0's two largest north strip taps
(``tap_north_0``, 122 registers, and ``tap_north_1``) arrive at 495.8 and 478.1 ps against a target of 432.8 ps,
and the spine taps ``tap_middle_9`` to ``11`` at 462 to 477 ps. Of the 25 router violations, 23 lie where the west
strip meets the spine at the corner of ``u_part4`` (x 20 to 40 um, y 160 to 200 um): M6 against the top's M6
obstruction over the partition and the grid, and M2 to M4 beside the partition's corner pins. Hold at FF still
misses by 7.1 ps after the second round, whose route laid the hold buffers' nets other than the estimate had it.
Clock across both levels
------------------------

``scripts/check_clock.sh`` in all three modes, on the netlist of ``10_final`` with the flow's extraction of
``9_eco2`` for both corners and the partitions of ``p-signoff-1`` with the sign-off's SPEF:

.. code-block:: text

   PASS clock/func/SS/core_clk/insertion: 497.6 ps at u_coll/g_column[0].u_conveyor/u_item/q[107], 46848 clock pins
   FAIL clock/func/SS/core_clk/skew: 100.6 ps, 396.9 at u_coll/g_column[0].u_conveyor/u_item/q[230] to 497.6 at
        u_coll/g_column[0].u_conveyor/u_item/q[107] (at most 100)
   FAIL clock/func/FF/core_clk/skew: 110.8 ps, 278.3 at u_part1/u_precoder/mac[1].u_mac/imag_carry_q[0] to 389.1
        at u_coll/g_column[0].u_conveyor/u_item/q[107] (at most 100)
   PASS clock/func/SS/apb_clk/skew: 23.1 ps
   30 passed, 6 failed (mbist and shift as func)

The skew fell from 181.5 ps (``t-eco-9``) to 100.6 ps at SS, and ``apb_clk``'s from 100.3 to 23.1 ps. The late end is
``tap_north_0``, whose tap drives one builder buffer that drives seven clock gate copies. The ECO now takes such a
buffer out below a tap that comes late (``bypass_first_buffer`` in ``flow/palawan_thp/eco.tcl``); run on this
layout's second-round database as a repair alone, it took out the first buffer below eight late taps, but that
repair was not routed.
