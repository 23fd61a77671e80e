p-cts-1 and p-groute-1: the partition's tree with gates at the leaves
=====================================================================

The partition from the floorplan through global routing with the output link on the south edge, the gap straps
and the new tree (commits ``5823777``, ``a70063c`` and ``15c74bb``; ``make partition-groute THREADS=6``). The
synthesized netlist is that of ``p-eco-4``. Clock figures are from the stages' own reports at SS and FF, midway
between early and late arrival, with M5 wire estimates for the clock, unless a line says otherwise.

The tree of p-eco-4
-------------------

The builder took the 32 clock gates as macro sinks. It built a three-level tree for the gates, a tree of two to
three levels below each gate, and a register tree for the 1,794 free flops, which it padded with six delay
buffers to match. The port's BUFx4 drove the wire to the first buffer, whose input came 31 to 39 ps after the
edge. Read from ``7_cts.odb`` of p-eco-4, late arrivals at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Sinks
     - Levels after the pin
     - Delay of a level (ps)
   * - 1,794 free flops
     - 6 delay buffers, 4 register tree levels, leaf (11 BUFx12f)
     - 18 to 30, then 25 to 39
   * - 3,584 gated flops
     - 3 gate tree levels, 0 to 5 delay buffers, ICGx1, 2 or 3 levels below the gate (7 to 12 cells)
     - 25 to 33, 17 to 30, ICGx1 33 to 96, 24 to 46
   * - 8 SRAM clock pins
     - 3 gate tree levels, 0 to 5 delay buffers, own buffer
     - own buffer 32 to 37

The stage reported 249.8 to 353.5 ps at SS, skew 103.7 ps. After routing and extraction the same tree reached
264.2 to 401.3 ps (late arrival). The ICG of ``u_host/u_word`` alone took 96 ps, driving its tree's root over a
long wire.

Change
------

``flow/thp_partition/cts.tcl`` (sourced by ``flow/cts.tcl``, which now takes the builder's options from
``tree_options`` and calls a level's ``before_tree`` and ``after_tree``):

* The gates' registers are hung on the root and the gates taken off, so that the builder sees 5,378 flops and
  no macro sinks, and pads nothing.
* Below each of the builder's 8 stems (the nets that feed its branch buffers) the registers are grouped by gate
  and place into leaves of at most 20 and of equal size, and the leaves into branches of at most 10. A free
  leaf gets a tree buffer, a gated leaf a copy of its gate, which therefore stands where a leaf buffer would.
  The copies are ICGx8DC_ASAP7_75t_L, 32 ps into 23 fF at SS against 30 ps for BUFx12f. ICGx1 took about
  100 ps at a leaf (first trial below).
* A BUFx12f at the clock pin drives the 89 um to the root, whose input now comes 37.5 ps after the edge (77 ps in
  the base run below).
* Each SRAM clock pin gets a buffer beside the nearest VDD strap over a row, and the buffers in one gap share a
  branch, placed halfway between its feed and its SRAMs. The feed is the nearest stem or one of the two nets
  above it, whichever brings the pins nearest the register mean, measured for each in turn.
* ``early_lead_ps`` is 0. At FF the shortest path into an SRAM input takes 82.1 ps (``u_host/u_word/q[70]`` to
  ``u_coef1`` ``wd_in[70]``, 6_repair, ideal clock) against 50 ps of hold and 10 ps of uncertainty, so the SRAM
  pins need no lead, and any lead would be taken from the 50 ps skew budget.

Trials at the tree stage
------------------------

Each line is one ``make partition-cts THREADS=6`` on the same placement, with the stage's own figures at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree
     - Registers (ps)
     - SRAM pins (ps)
   * - old script, new pins (base)
     - 315.9 to 366.3
     - 194.4 to 266.5
   * - gate copy for each gate's registers in a builder's leaf
     - 1,151 copies, not timed
     -
   * - leaves regrouped below each branch, ICGx1 copies
     - 184.3 to 324.4
     - 203.2 to 258.2
   * - leaves and branches regrouped below each stem, ICGx8DC, SRAMs on the old early taps
     - 204.7 to 243.4
     - 198.9 to 209.6
   * - as above, taps within 40 um of the SRAM buffers only
     - 180.2 to 244.2
     - 191.2 to 247.1
   * - SRAM branches on the nearest stem
     - 191.1 to 224.5
     - 226.2 to 248.8
   * - SRAM branches fed from the measured best of three levels
     - 189.9 to 229.7
     - 199.4 to 210.1
   * - branches balanced by input capacitance (ICGx8DC counts 2.5 leaves, 16 to a branch; at 10, 189.9 to 248.2)
     - 191.8 to 233.7
     - 199.4 to 209.9
   * - leaves and branches of equal size (committed)
     - 190.4 to 227.2
     - 199.4 to 208.0

The old early taps sat on the first and second levels, and each long wire to an SRAM slowed every register below
that net by up to 20 ps. Balancing by capacitance added branches, so the stems drove more and the spread grew.

Results
-------

.. code-block:: text

   clock gates taken off: 32, their registers: 3584
   below 8 stems: 37 branches, 340 leaves, 245 of them copies of the 32 clock gates
   built slow: registers 5378, insertion 190.4 to 227.2 ps, skew 36.8, early sinks 8 at 199.4 to 208.0 ps
   built fast: registers 5378, insertion 119.0 to 139.5 ps, skew 20.5, early sinks 8 at 124.9 to 144.0 ps
   repaired slow: setup wns 18.5 tns 0.0, hold wns 10.1 tns 0.0
   repaired fast: setup wns 217.7 tns 0.0, hold wns 9.9 tns 0.0
   routed slow: setup wns -5.7 tns -35.9, hold wns 8.1 tns 0.0           (8_groute.slack)
   repaired slow: setup wns 32.1 tns 0.0, hold wns 30.7 tns 0.0
   repaired fast: setup wns 196.2 tns 0.0, hold wns 19.3 tns 0.0

Every flop now sees six cells after the pin: the pin buffer (23.2 ps), the root (26.8), one level (29.8), the
stem buffer (31 to 35), the branch buffer (34 to 51) and the leaf (21 to 39, late arrivals at SS). The spread
comes mostly from the branch buffers' loads.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - p-eco-4
     - p-cts-1, p-groute-1
   * - tree stage, SS, registers and SRAM pins
     - 249.8 to 353.5 ps, skew 103.7
     - 190.4 to 227.2 ps, skew 36.8
   * - tree stage, FF
     - 142.0 to 214.3 ps, skew 72.3
     - 119.0 to 144.0 ps, skew 25.0
   * - global route parasitics, SS (all sinks)
     - not measured
     - 197.0 to 235.2 ps, skew 38.2
   * - global route parasitics, FF (all sinks)
     - not measured
     - 123.8 to 153.2 ps, skew 29.4
   * - hold buffers after the tree stage
     - 3,458
     - 2,295
   * - clock gates
     - 32
     - 245
   * - global route: setup at SS before and after repair
     - -161.3 ps, -100.7 ps
     - -5.7 ps, +32.1 ps
   * - global route: overflow, wire length, stage time
     - 0, 586,368 um, 886 s
     - 0, 507,472 um, 420 s
   * - static drop, VDD and VSS (estimate, see below)
     - 6.90 mV (0.99%), at early_clkbuf_0
     - 1.90 mV (0.27%), 1.89 mV (0.27%)

The hold at the SRAM inputs after the tree stage's repair is +20.0 ps at FF at worst (``u_load0`` ``addr_in[3]``),
and no SRAM input is driven by a hold buffer. ``make check-clock CLOCK_DB=build/flow/thp_partition/8_groute.odb
CLOCK_LEVEL=thp_partition`` passes its 600 ps and 100 ps limits in all three modes, with 215.1 to 261.0 ps at SS
(skew 45.9 ps) and 141.7 to 199.3 ps at FF (skew 57.6 ps). That check estimates wires from placement with the
platform's clock resistance, 2.6 times that of M5, and so rates the SRAM branches' long wires slowest: the latest
pin there is ``u_coef0`` at both corners.

The drop was estimated on ``8_groute.odb`` (and on p-eco-4's ``7_cts.odb``) with OpenROAD's
``analyze_power_grid``, every M6 strap as a source, the layer resistances of the sign-off extraction and the
instance powers of p-eco-4's sign-off workload run, new instances taking the mean of their master. The same
estimate gives 6.86 mV on p-eco-4's final database, the figure that sign-off reported. Its worst points are now
clock leaf buffers in the datapath (``clkbuf_leaf_207_core_clk``) and the SRAM clock buffers at the north end of
the west gap, 1.85 mV.

Not checked
-----------

``make check-floorplan`` fails ``pin_sides`` on this placement: the check still expects ``coll_*`` on the north
edge, and its planted fault moves ``coll_valid`` to the south edge, which is now where it belongs. Sign-off was
not run on these stages. The copies change the netlist's clock gates from 32 ICGx1 to 245 ICGx8DC, and the
scan, equivalence and gate-level simulation checks have not seen that yet.
