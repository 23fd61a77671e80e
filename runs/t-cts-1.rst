t-cts-1: first clock tree of the top
====================================

The top's clock tree stage (``flow/cts.tcl``) was run on the database of ``t-repair-3``, with the partitions'
timing views written from the partition's global-routed database. It was stopped in both tries during the
repair that follows the tree, and no database of the stage was kept. A separate OpenROAD run then built the same
tree without repair (``clock_tree_synthesis`` with BUFx12f, clusters of 20 sinks within 40 um, placement
parasitics, SS) to read the arrivals.

First try, with the partitions on the tree builder's macro tree. The builder put the eight partition clock pins
and the 17 clock gates that hang directly on ``core_clk`` on one macro tree, balanced the register tree against
the partitions' clock tree paths (204 to 332 ps at SS) and inserted 164 delay buffers on ``core_clk``.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 25 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 420 sinks.
   [INFO CTS-0036]  inserted 164 delay buffers
   register arrival at slow: mean 923.2 ps, min 449.1, max 1755.4
   0* | ... | -1456.974 | -110161.0 | ... | 2056 | u_dist/u_spine_data_gate/u_icg/ENA

Second try, with the partitions' clock pins taken off before the tree and hung on it as early sinks 300 ps ahead
of the register mean (the scheme that serves the SRAMs inside a partition). The register tree alone was no
better, so the fault lies in the tree over the top's own flops.

.. code-block:: text

   early sinks taken off: 8
   register arrival at slow: mean 878.8 ps, min 399.0, max 1705.3; early target 578.8

The tree alone, read at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest
     - Latest
     - Most sinks
   * - ``core_clk``
     - 3,485
     - 477.6 ps
     - 1,885.3 ps
     - 1,809 between 1,000 and 1,100 ps
   * - ``apb_clk``
     - 894
     - 649.6 ps
     - 910.9 ps
     - 563 between 700 and 800 ps

The latest sinks (``u_control/u_cmd_core/send_part``, ``u_peak/s3_*``) sit behind
``clkbuf_2_1_1_core_clk_regs``, which drives 11 leaf buffers on 158.9 fF of wire. Its far leaf,
``clkbuf_leaf_0_core_clk_regs``, switches 1,498.9 ps after its input, so that one net carries about 1.5 ns of
the 1.9 ns. The builder's H-tree spans the whole die, 77% of which the partitions block, and the branches that
reach the strips are long unbuffered wires. Even the ungated sinks start at 478 ps, against the 600 ps limit for
the whole path including a partition's 250 to 353 ps.

The top therefore needs a trunk of its own: buffers placed in the channels and strips along the data flow
(south pin, up the middle channel, along the spine and into the strips), the partitions' clock pins on early
taps of that trunk, the top's flops on later taps, and ``clock_tree_synthesis -clk_nets`` on the tap nets only.
That work is open, and the top has no routed database or GDS yet.
