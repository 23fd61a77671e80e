t-cts-2: top clock tree with a partition trunk
==============================================

``flow/palawan_thp/cts.tcl`` on the placement of ``t-place-2`` (commit ``96abb7e``, 6 threads, 1,245 s). The
partitions' clock pins are taken off before the builder runs, so that it does not put them on its macro tree with
the clock gates. The builder then builds the register tree with SLVT BUFx16f, buffers every 80 um on long branches
and obstruction-aware placement. The partitions hang on an H-trunk of eight buffers from the port up the channel
between ``u_part5`` and ``u_part6`` and along the spine, one buffer for each north and south pair. The trunk is fed
from the point of the builder's root balancing chain that puts the pins 300 ps ahead of the register mean.

Tries on the placement of ``t-repair-4`` (tree alone, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Builder settings
     - core_clk registers
   * - stock (``t-cts-1``)
     - 477.6 to 1,885.3 ps
   * - BUFx12f LVT, buffers every 60 um
     - 633.6 to 1,269.1 ps
   * - BUFx16f SLVT, every 50 um, obstruction-aware, clock net repair
     - 518.4 to 790.1 ps
   * - as above, no insertion delay
     - 228.0 to 700.7 ps
   * - as above with insertion delay, every 80 um, two clustering levels (chosen)
     - 492.0 to 753.4 ps

Moving each clock gate to its sinks' centroid changed nothing (517.6 to 790.8 ps). The spread has two causes.
The builder balances the register tree against its macro tree of clock gates with 24 delay buffers at the root
(about 420 ps), and the ungated registers in the channels hang on long legs of 60 to 80 ps each.

On the placement of ``t-place-2``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk registers (3,477)
     - 529.4 to 873.2 ps, mean 733.7
     - 368.2 to 627.0 ps, mean 514.8
   * - apb_clk registers (894)
     - 279.3 to 466.6 ps
     - 200.8 to 353.4 ps
   * - partition clock pins
     - 449.8 to 451.9 ps
     - 321.8 to 323.8 ps
   * - setup WNS / TNS after the tree
     - -888.6 / -112,114 ps
     - -214.0 / -429 ps
   * - hold WNS / TNS after the tree
     - -267.8 / -54,157 ps
     - -205.4 / -57,914 ps
   * - setup WNS / TNS after repair
     - -473.2 / -175,841 ps
     - -93.1 / -207 ps
   * - hold WNS / TNS after repair
     - -185.7 / -9,671 ps
     - -165.2 / -11,339 ps

Repair inserted 167 buffers and 1,463 hold buffers and resized 5,003 cells (SLVT share 7.5%). The worst setup
path runs from the core reset synchronizer (clocked at 773 ps) to the enable of ``u_coll/g_entry[2]``'s clock
gate, whose clock pin sits on the builder's macro tree at 536 ps.

One fault of the stage was found and fixed in the run. The SDC's ideal latency on the partitions' pins, set when
the stage first read the SDC, overrode their propagated arrival after the SDC was read again, which gave a setup
TNS of -631,446 ps and a hold WNS of -737.2 ps. The stage now removes it (``unset_clock_latency``).

The tree misses both limits: insertion reaches 873.2 ps at the top's flops and about 800 ps at the partitions'
(pin plus 250 to 353 ps), and the top's flops alone spread by 344 ps. The next tree needs the clock gates on the
register tree at a set lead rather than on the builder's macro tree, which removes the root chain, and the long
legs in the channels split.

A scratch run on the placement of ``t-place-2`` built every gated net as a root of its own
(``clock_tree_synthesis -clk_nets`` with the clock gates taken off their clocks) to measure the subtrees. Below
each gate the tree takes 270 to 440 ps at SS to its 13 to 512 registers (``u_peak/u_phase_gate`` 362 ps over
512 registers, ``u_coll/g_strip[1]`` 438 ps over 237 registers spread along two channels). With a trunk that
reaches any point of the die in about 200 ps, the gated registers cannot come before about 500 ps, so the
ungated registers and the partitions' pins (at the register mean less 300 ps) have to be placed around that.
That leaves no room under the 600 ps limit unless the large gated groups are split into clock-gate copies by
region, which shortens their subtrees.
