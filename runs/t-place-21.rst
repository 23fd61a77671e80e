t-place-21: conveyor registers at their links, narrow grid vias, a buffer at each tap's node
=============================================================================================

``make top-groute TOP_PARTITION= THREADS=8``, with four changes that ``t-eco-9`` called for:

- ``align_conveyor_bits`` (``flow/palawan_thp/place.tcl``) moves each conveyor item register, with the gates that
  serve it alone, to the mean x of the partition pins that its data input reads, after global placement. In
  ``t-place-20`` column 0's item registers lay up to 151 um along the strip from their multiplexers, and column
  3's 107 um on average towards the east queue. 948 of the 964 item registers were aligned; the rest read no pin.
- The top's M2 to M7 via stacks are two cuts wide (``-max_columns 2``). At full strap width their M3 and M4
  pads closed every track under a strap, and the router left 29 to 64 M3 shorts to VDD and VSS where three straps
  meet at the west strip's inner edge (``t-route-9``, ``t-eco-9``).
- ``snap_off_partitions`` may move a clock cell over an outer column sideways into the west or east strip. A clock
  gate copy had gone 60 um into the spine, and its registers came 90 ps after the rest of their tap.
- Each tap's feed starts with a buffer at its node.

The first try moved every cell sideways where that was nearer. 363 cells left the spine's west end for the west
strip, the west zone was cut into 12 taps instead of 5, and the first global route overflowed on 252 gcell edges
(M6 157, M7 95) at the spine's mouth and over ``u_part0`` and ``u_part4`` next to it, where only M7 runs. Setup read
-160.4 ps before the stage's repair and -589.4 ps after it. The tree of that try also showed why a tap needs a
buffer of its own at its node: column 0's node drove six north strip taps over 250 um of wire each and twelve other
feeds, 19 loads in all, so those taps' inputs came at 412 to 420 ps and their registers at up to 515 ps. The
second try kept the sideways move to clock cells and added the node buffer.

.. code-block:: text

   conveyor registers aligned with their links: 948
   core_clk taps: 310.2 to 446.1 ps before, 433.4 to 449.8 ps after, target 440.5 ps
   built slow core_clk: registers 3520, insertion 432.6 to 468.3 ps, mean 449.1
   built slow: partition clock pins 247.9 246.8 247.0 246.6 247.7 247.4 247.5 247.1 ps
   routed slow: setup wns -37.6 tns -749.5, hold wns 3.7 tns 0.0
   repaired slow: setup wns -11.1 tns -62.7, hold wns 40.1 tns 0.0
   repaired fast: setup wns 167.0 tns 0.0, hold wns -10.0 tns -15.5

.. list-table::
   :header-rows: 1

   * - Figure (estimates)
     - ``t-place-20``
     - ``t-place-21``, first try
     - ``t-place-21``
   * - core_clk top registers after the tree, SS
     - 426.3 to 480.9 ps
     - 425.4 to 515.3 ps
     - 432.6 to 468.3 ps
   * - core_clk taps
     - 39
     - 50
     - 48
   * - global route overflow
     - 0
     - 252
     - 0
   * - setup at SS after the stage's repair (TNS)
     - -12.1 ps (-72 ps)
     - -589.4 ps (-10,015 ps)
     - -11.1 ps (-63 ps)
   * - hold at FF after the stage's repair
     - +5.7 ps
     - +0.2 ps
     - -10.0 ps

The global route's estimate hardly moves, as in ``t-place-20``; the links' routes decide in the detailed route
(``t-route-10``).
