Palawan-THP scan chains
=======================

Every flop of both levels is a scan flop, and every clock gate is opened by ``test_mode``. The partition
``thp_partition`` has six chains, and the top ``palawan_thp`` has four chains of its own and carries the 48 chains
of its eight partitions to its own ports. No chain mixes the two clock domains, so the chains hold no lockup
latches. The SRAMs are not on any chain and are tested by MBIST.

Chains
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Top port bit
     - Chain
     - Clock
     - Flops
   * - 0, 1, 2
     - core flops of the top
     - ``core_clk``
     - specification's budget 3,443 flops for the three, at most 1,200 a chain
   * - 3
     - APB register file, reserved-tone table and the APB domain's synchronizers
     - ``apb_clk``
     - 894 in the specification's budget
   * - 4 + 6p + c
     - chain c of partition p (p = 0 to 7, c = 0 to 5), through the partition's ``scan_in[c]`` and
       ``scan_out[c]``
     - ``core_clk``
     - that of partition chain c

Between a top port and a partition pin there are only buffers, and the partition's chain c holds the same flops
in the same order in all eight placements. The lengths, end flops and order of every chain are written from the
final database of each level by ``make handoff`` (see the integration notes, section Hand-off views).

The chains are stitched by the flow after a first global placement (``flow/place.tcl``). The flops of each clock
domain are sorted from west to east and cut into as many stripes as the domain has chains. Each stripe is joined
as a serpentine in bands of 10 um, north through its west half and back south through its east half, so that
both ends lie near the scan ports on the south edge. The chain list that the flow writes
(``build/flow/LEVEL/scan_chains.txt``) gives each chain's port, clock, length and end flops, and for the top each
port that leads into a partition.

Inversion along a chain
-----------------------

The scan flops are SDFH cells, which have only an inverted output. The SI pin of each flop takes the QN pin of the
flop before it, so the data is inverted once at every flop. A bit shifted in at ``scan_in`` is held by the k-th
flop of its chain inverted k - 1 times, and it leaves ``scan_out`` inverted once for every flop of the chain. A
chain of odd length therefore gives its bits inverted at ``scan_out``, and a chain of even length gives them as
shifted in. The generated tables state for every flop whether it holds the bit as shifted in or inverted, and
for every chain whether its output is inverted. An inverter that the flow may add between two flops is counted
there too.

Shift procedure
---------------

#. Hold ``core_rst_n`` and ``apb_rst_n`` high.
#. Set ``test_mode`` to 1, which opens every clock gate, and ``scan_en`` to 1, which selects SI at every scan flop.
#. Run ``core_clk`` and ``apb_clk`` at 100 MHz. Chain 3 shifts on ``apb_clk`` and every other chain on
   ``core_clk``. The two clocks may run in one phase, because no chain crosses between them.
#. Apply each bit at ``scan_in`` no earlier than a rising edge and no later than 4 ns after it, and sample
   ``scan_out`` from 6 ns after a rising edge until the next one. These are the 4,000 ps budgets of every port in
   the ``shift`` constraints against a period of 10 ns, and they count from the mean clock arrival at the block's
   registers, which follows the clock pin by the block's insertion delay.
#. Shift as many cycles as the longest chain has flops to load every chain, and as many again to unload it. The
   unload of one pattern may overlap the load of the next.

The constraints define no capture mode. A capture cycle with ``scan_en`` at 0 is not timed at any clock rate, so
only the shift itself is verified.

Shift simulation
----------------

``scripts/check_scan.sh`` (``make check-scan``) checks the chains of a final database. It writes the netlist from
the database, traces every chain from its ``scan_in`` port through buffers, inverters and the partitions' chains to
its ``scan_out`` port, and compares each traced length with the flow's chain list. A chain that does not reach its
own output, loops, branches, or whose output has a second driver fails. The check then shifts an independent random
pattern, 64 bits longer than the longest chain, through all chains at once in Icarus with the kit's cell models.
Both clocks come from one 10 ns source, ``test_mode`` and ``scan_en`` are 1, both resets are inactive and every
functional input is left open. A chain passes when ``scan_out`` gives its pattern after exactly as many edges as
the chain has flops, inverted exactly where the trace found an odd number of inversions, and gives no known bit
before the chain has filled. At the top the 48 partition chains are simulated in the partitions' netlists.

The check does not simulate a capture, and it does not time the shift. The shift's timing is judged by sign-off
and by ``make check-flat-timing`` in the ``shift`` mode.

Measured
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - Chains
     - Run
   * - ``thp_partition``
     - 896, 896, 897, 896, 896 and 897 flops, all on ``core_clk``. The shift simulation passes on all 6
     - ``p-eco-4``, ``make check-scan``
   * - ``palawan_thp``
     - core chains of 1,334, 1,334 and 1,335 flops, over the specification's 1,200, and an APB chain of 894 flops.
       The shift simulation passes on all 52
     - ``t-route-4`` with ``p-eco-4``, ``make check-scan``

The core chains of ``t-route-4`` are too long because the collector of that run has more flops than the
specification's budget. The collector and spine of the specification's section "Spine, north strip and east end"
are budgeted at 3,443 core flops, at most 1,148 a chain. Their chains have not been stitched yet, and the figures of the
release run are not measured.
