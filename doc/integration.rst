Palawan-THP integration notes
=============================

Palawan-THP is delivered as one hard block, ``palawan_thp``, which holds eight copies of the hardened partition
``thp_partition`` and 64 SRAM macros. Tone vectors enter on the west edge, precoded vectors leave and peak reports
enter on the east edge beside the transmit IFFTs, and APB, clocks, resets and test pins are on the south edge. The
block has two clocks, ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other, and an
asynchronous reset for each. Its ports, formats and registers are given in the Palawan-THP interface document, and
its floorplan, budgets and clocking in the Palawan-THP implementation document. The scan chains and the memory
BIST have documents of their own.

The block is not signed off, and the release run does not exist yet. The partition is signed off on the layout
of ``p-signoff-2`` (sign-off run ``p-signoff-3``). The top with the collector and spine of the Palawan-THP
specification, section "Spine, north strip and east end", and with the enable drain, the collector grant and the
response hold-off of the current RTL with its wait bound, is laid out as ``t-eco-14``, whose sign-off run
``t-signoff-6`` meets setup and hold and fails on slew, routing, LVS, DRC and the abstract copy.
A figure below names the run that measured it, and a figure that only the release run
can give is stated as not measured. Figures of ``p-eco-4``, ``t-route-4``, ``t-eco-9``, ``t-eco-10`` and
``t-signoff-1`` describe earlier layouts and have not been measured again on the current ones unless a later run
is named.

Pins
----

The outline of ``t-route-4`` is 817.344 x 408.24 um. Signal pins lie on three edges, spread evenly over the span
given below, and the LEF abstract of the delivered database gives every pin's position. The abstract obstructs
every metal layer from M1 to M9 over the whole outline, so no chip wiring can cross the block.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 16 14

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span in ``t-route-4`` (um)
     - Pitch (um)
   * - west
     - ``tone_in_valid``, ``tone_in_ready``, ``tone_in_data``
     - 206
     - M4
     - y 42.4 to 365.8
     - 1.58
   * - east
     - ``tone_out_*`` and ``peak_*``, with ``tone_out_valid``, ``tone_out_ready``, ``tone_out_parity`` and the
       peak pins in the middle (y 182.7 to 225.6) and ``tone_out_data`` on either side
     - 273
     - M4
     - y 42.0 to 366.2
     - 1.19
   * - south
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 191
     - M5
     - x 44.7 to 772.7
     - 3.83
   * - north
     - none
     - 0
     -
     -
     -

The supply pins are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - Frequency
     - Reaches
   * - ``core_clk``
     - 1.0 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``
     - every flop but the APB domain's, every partition's ``core_clk`` pin, every SRAM clock pin
   * - ``apb_clk``
     - 100 MHz in every mode
     - the APB register file, the reserved-tone table and the APB half of the command handshake

The specification limits the insertion delay from each clock pin to every flop and SRAM clock pin to 600 ps in every
mode, and the skew across both levels to 100 ps. The block's registers must be clocked together with those of the
transmit blocks beside it. The ``core_clk`` port budgets count from the mean clock arrival at the registers of both
levels, those of the top and of the eight partitions, not from the pin. The chip's clock tree must therefore reach
the block's ``core_clk`` pin earlier than the transmit blocks' registers by that mean insertion delay. The timing
views count the block's own tree from the pin into every arc, and a chip-level analysis with them needs no separate
latency for the block.

The flat analysis of both levels (``make check-flat-timing``) computes that mean over every register and checks the
budgets against it as they stand. The top's own flow and sign-off see the partitions as timing views, so their mean
counts the top's registers only, which the top's clock tree balances to the partitions' registers. There every
``core_clk`` budget is tightened by 25 ps on both sides (Palawan-THP implementation document, section Top ports), so
that the top's own checks are at least as strict as the reference of both levels as long as the two means differ by
at most 25 ps. The top's hand-off SDC files are written in that analysis and carry the tightened budgets.
``apb_clk`` reaches no partition, and its budgets count from the mean arrival at the APB registers in both analyses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean clock arrival at the top's registers only (``t-route-4``, sign-off)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 594.1 ps
     - 466.8 ps
     - 400.2 ps
   * - ``apb_clk``
     - 247.2 ps
     - 195.7 ps
     - 170.0 ps

The table's ``core_clk`` figures are the mean over the top's registers alone, the reference against which
``t-route-4`` was timed before the budgets counted from both levels. The same mean is 446.4 ps at SS in
``t-signoff-2``. The mean of both levels has not been reported as a figure; the flat check of ``t-signoff-2``
with ``p-signoff-2``, which counts from it, gives the tone inputs +8.6 ps of hold at FF in every mode.

In ``t-route-4`` the insertion across both levels reaches 687.2 ps at SS and the skew 201.8 ps, both over the
limits (``make check-clock``). The mean arrival of the release run, which the chip's tree must match, is not
measured yet. The block contains no clock multiplexer, and the scan shift clock is applied at ``core_clk`` and
``apb_clk`` themselves.

Resets
------

Both resets are active low and asynchronous to both clocks. Each is taken through a three-flop synchronizer of its
own domain, and every flop behind it has a synchronous reset, so the clock of each domain must run while its reset
is low. The core reset then reaches each unit through one register for each hop, and the partitions of column k
through 2 + fwd(k) registers (fwd(k) = 0, 0, 1 and 2 for columns 0 to 3). The resets may be asserted at any time,
alone or together, and released in any order.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles

A port shows its domain's reset once the reset has passed the synchronizer and the registers on the way to the
port's logic, some cycles after the pin falls. A transfer taken in those cycles is lost with the reset. After the
release, no input transfer is taken before the logic behind the port is out of reset. Each reset clears its own
domain only. What the rest of the block does is summarized below, and the full rules are in the Palawan-THP
specification, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at
     - ``core_rst_n`` alone
     - ``apb_rst_n`` alone
   * - ``tone_in_ready``, ``tone_out_valid``, ``peak_ready``
     - 0 while in reset. Tones in flight, stored reserved-tone vectors, steps, peak-engine state and MBIST state
       are lost
     - ``tone_in_ready`` falls, because CTRL.ENABLE is cleared. Accepted tones and replays already sent still
       leave. Peak reports are dropped and counted
   * - ``apb_pready``
     - unaffected
     - 0 while in reset
   * - STATUS
     - ENABLED falls, and rises again once the core sees CTRL.ENABLE
     - BUSY, ENABLED and CLEARING read 1 until the core's state has crossed into the APB domain
   * - CTRL and the reserved-tone table
     - unchanged
     - ENABLE is 0. Every entry is invalid once the core has released the table
   * - outstanding command
     - executed again after the reset if the core had not acknowledged it, else completed with its held answer
     - finished by the core, and its answer discarded
   * - SRAM contents
     - kept
     - kept

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 12 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_clk``
     - Entered by
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
     - releasing both resets, then CTRL.ENABLE = 1 over APB
   * - ``mbist``
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
     - CTRL.ENABLE = 0, then CMD with OP = 3, after which the march ends by itself (Palawan-THP memory BIST)
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz
     - the pins alone, with both resets held high (Palawan-THP scan chains)

``test_mode`` at 1 opens every clock gate. The constraints define no capture mode, and a capture cycle with
``scan_en`` at 0 is not timed.

Programming
-----------

The APB slave has no wait states, and a transfer takes two ``apb_clk`` cycles. Memory, MBIST and status commands
are posted. A write to CMD returns at once and sets STATUS.BUSY, and the host polls STATUS until BUSY is 0 before it
reads ERROR and the response registers or writes the next command. A CMD write while BUSY is 1 is refused with
``apb_pslverr``. After power-up the host:

#. releases both resets and polls STATUS until BUSY and CLEARING are 0,
#. runs MBIST, since the SRAM contents are unknown at power-up and every word that a tone reads must be written
   by the host or by MBIST first,
#. writes the memories. For each word it writes WDATA0 to WDATA3 (0x010 to 0x01C), then CMD with OP = 1 and the
   partition, macro and address, and polls BUSY. A partition needs 64 x 19 = 1,216 coefficient words and 512 load
   words, 13,824 memory writes for the block. The WDATA registers keep their contents, so only those that change
   need to be written again,
#. writes the reserved-tone table, TABLE0 to TABLE31 at 0x100 + 4i,
#. writes CTRL.ENABLE = 1. STATUS.ENABLED rises once the core runs, and ``tone_in_ready`` follows.

To change the table, the host writes CTRL.ENABLE = 0 and polls STATUS until ENABLED is 0. The core has then stopped
taking tones and precoded every accepted tone and every replay already sent. Their results may still wait in the
partitions' output buffers and leave afterwards. The stored reserved-tone vectors are kept across the disable (see
the specification, section Enable). Memory writes and reads are accepted while the block runs, and take SRAM cycles
that the tones leave free.

Power
-----

The supply pins are the block's VDD and VSS straps on M9. They run vertically over the full height, 1.6 um wide at
a pitch of 21.6 um for each net, above horizontal M8 straps at the same pitch. The block expects to be fed at the
chip's bumps on these straps. Sign-off feeds every strap at its pins, and a feed at fewer points gives a larger
drop.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Run
   * - power of the block on the workload, TT, 0.70 V
     - 639.5 mW, about 0.91 A
     - ``t-route-4`` sign-off
   * - of which each partition
     - 78.4 mW
     - ``p-eco-4`` sign-off
   * - SRAMs at the specification's 6 mW for each ``fakeram_256x128`` and 4 mW for each ``fakeram_256x64``
     - 352 mW for the 64
     - counted into the figures above

The partitions' figures count each SRAM at the specification's power on top of its Liberty power, and they are
estimates. The power of the release run is not measured.

The specification allows a static drop of 3% of the supply on each rail from the block's pins to every cell and
macro, 21 mV at 0.70 V. The drops of the two levels add, and the limit is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Level
     - Share
     - At 0.70 V
     - VDD drop
     - VSS drop
   * - ``palawan_thp``
     - 2.25%
     - 15.75 mV
     - 2.63% (``t-route-4``)
     - 1.23% (``t-route-4``)
   * - ``thp_partition``
     - 0.75%
     - 5.25 mV
     - 0.98% (``p-eco-4``)
     - 0.68% (``p-eco-4``)
   * - both
     - 3%
     - 21 mV
     - 3.61%
     - 1.90%

VDD misses both shares in these runs (``make check-ir-split``). The chip's own drop comes on top of the block's
3%.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/LEVEL/``, and
then reads every view back with the tool that uses it. A missing or unreadable view fails the target, and so does
a scan chain that differs from the flow's chain list. ``make handoff-check`` repeats the read-back alone. By
default the target builds each level to its final database first. ``HANDOFF_PART_DB=`` and ``HANDOFF_TOP_DB=``
name other final databases, and the flow's chain lists are taken from beside them.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - File (in ``build/handoff/LEVEL/``)
     - Use
     - Read back by
   * - ``final.gds``
     - layout for the chip's stream-out, with the partitions' layouts inside the top's
     - KLayout: one top cell, the abstract's outline, no empty cell but the SRAMs
   * - ``final.def``
     - the placed and routed layout in DEF
     - KLayout, which streams the GDS from it
   * - ``LEVEL.lef``
     - abstract for chip floorplanning and routing: outline, pins, supply straps and obstructions
     - OpenROAD, with the pins held to each Liberty view
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF for chip-level timing in ``func``
     - OpenROAD
   * - ``final.v``
     - netlist without physical-only cells and supply pins, for timing, simulation and equivalence
     - OpenSTA, with the SPEF and each mode's SDC
   * - ``final.physical.v``
     - netlist with taps, fill and supply pins, for LVS and power
     - OpenROAD, linked against the cell abstracts, with as many instances as ``final.def``
   * - ``final.spef``
     - parasitics of the level's own nets (at the top, without the partitions' insides)
     - OpenSTA, every driver of a loaded net annotated
   * - ``LEVEL.func.sdc``, ``LEVEL.mbist.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as the views were written, with the port delays against this layout's mean clock
       arrival, with times in ps and loads in fF
     - OpenSTA, timed on the netlist
   * - ``scan_chains.rst``, ``scan_chains.tsv``
     - scan chain description: each chain's ports, clock, length, end flops, lockup latches and the order of its
       flops (``scripts/scan_description.tcl``)
     - the check that each traced chain matches the flow's list

The databases themselves stay in ``build/flow/LEVEL/final.odb``, or where ``HANDOFF_PART_DB=`` and
``HANDOFF_TOP_DB=`` point. The partition's port budgets are those of the
Palawan-THP implementation document, section Partition ports, and its hand-off SDC files carry them.

The kit's extraction rules hold one corner, so one SPEF serves all three timing views. The timing views of both
levels are written each in a session with its own corner alone, because with several corners loaded the fast view
gets the slow delays. Their SDC is read without ``set_driving_cell``, because the timing model would otherwise
count the input driver into every arc. The partition's SDC files are written the same way, since at the top its
inputs are driven by the top's own cells. The top's SDC files keep the specification's driver
(BUFx4_ASAP7_75t_R) and output load (4 fF), so that its netlist and SPEF time as in sign-off. The area in a
Liberty view is that of its cells, and the outline is the LEF's.

``make handoff`` was run on ``p-eco-4`` and ``t-route-4``, which are not the release, and took about 19 minutes
with three threads and at most 3.4 GB. Every view read back without error. The top's netlist, SPEF and SDC give
at SS the sign-off's figures of ``t-route-4`` in ``func`` and ``mbist`` (setup -230.7 ps, hold -7.5 ps). In ``shift``
they give +539.7 ps of setup and -5.6 ps of hold against the sign-off's +337.2 ps and -7.5 ps. The sign-off's worst
shift path, from the core half's response registers into the APB read registers, is not found in the read-back,
where no path starts at those registers at all, and why has not been found. The partition's SDC has no input driver, so its
netlist gives -29.2 ps of setup at SS against the sign-off's -35.9 ps of ``p-eco-4``, and -35.9 ps with the
constraints of the repository. The views of the release run are not written yet.

Using the partition's views
---------------------------

The top is laid out and timed against the partition's abstract and timing views. Only flat timing and the
gate-level simulations read the partition's netlist. The partition's signal pins are on M5, all on the edge that faces the spine once the collector of the
specification is laid out (in ``p-eco-4`` the ``coll_`` pins are on the opposite edge). Its abstract obstructs M1
to M6, and its supply pins are its M6 straps, which the top joins with M7 straps every 10.8 um. The global router
takes an M6 obstruction as a blockage of M7 too, so the top is laid out with a copy of the abstract without it
(``flow/palawan_thp/abstract.py``) and an M6 obstruction of its own over each instance. The sign-off's macro check
lists that difference.

One timing view at each corner serves all eight placements, since mirroring changes no delay. The views are
written in ``func`` and count the partition's own clock tree from its ``core_clk`` pin into every arc. Inputs that
the functional constraints hold constant (``bist_active``, ``scan_en`` and ``test_mode``) have no arcs, so the paths
through them in ``mbist`` and ``shift`` are judged only in flat timing (``make check-flat-timing``), which reads
each level's ``final.v`` and each partition's SPEF under its instance.

Partition budgets
-----------------

One constraint set (``constraints/thp_partition.*.sdc`` with ``constraints/thp_partition.tcl``) times the partition
in all eight placements. Every input and output delay counts from the mean clock arrival at the partition's own
flops, so the insertion delay of the top's tree does not reduce a budget, but the skew between a top register and
that mean does. A budget is the time that the top may use outside the partition: the launching register's
clock-to-output and the wire to the pin for an input, and the wire, gates and setup time of the capturing
register for an output. The budgets are derived from the floorplan in the Palawan-THP implementation document,
section Partition ports, and each table below repeats those of its group.

The figures below come from ``make check-budgets`` (``scripts/check_budgets.sh``) on the top of ``t-eco-9`` and the
partition of ``p-signoff-1`` in all eight placements. They are not the release figures, and the release run's
figures replace them. The top is the final netlist of ``t-eco-9`` with the flow's extraction of its ECO stage, one
SPEF for both corners. The partition is the sign-off netlist and SPEF of layout ``p-drc-1``. The check times both
levels flat in OpenSTA, one corner a session, and takes for each group and placement the worst slack of the paths
that pass the group's pins, in both directions. It splits each worst path where it crosses the boundary, at the
partition's first cell behind an input or its last cell before an output. The top's share is the margin that the
top leaves against the budget there, and the partition's share is the rest of the slack. The wire is the
Manhattan length from the partition's pin through the top's repeaters and gates to the farthest top register,
read from the routed database (``10_final.odb``), with the straight distance between the two. ``mbist`` gives the
same figures as ``func``, and only the scan group is given for ``shift``.

.. list-table:: ``dist_`` ports
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Inputs: ``dist_valid``, ``dist_kind``, ``dist_slot``, ``dist_parity``, ``dist_data``
     - Outputs: ``dist_credit``, ``dist_host_credit``
   * - budget in ``func`` and ``mbist``, max and min
     - 500 ps, 20 ps
     - 500 ps, 0 ps
   * - budget in ``shift``, max and min
     - 4,000 ps, 20 ps
     - 4,000 ps, 0 ps
   * - top register
     - spine stage 0 (``u_dist/spine_*``) for columns 0 and 1, stages 1 and 2 (``u_dist/g_stage[k].u_stage``)
       for columns 2 and 3
     - the distributor's credit registers and ``tone_in_ready`` register for column 0, the return register
       ``u_dist/g_return[k].g_hop[k]`` at column k for the others
   * - farthest wire, ``t-eco-9``
     - ``u_part1``: ``dist_valid`` from ``u_dist/spine_port_symbol``, 383.7 um through 5 repeaters (367.4 um
       straight). The data bits of ``u_part1`` travel at most 208.0 um (197.0 um straight)
     - ``u_part0``: ``dist_host_credit`` to ``u_dist/host_credit[0]``, 190.8 um through 1 repeater (187.3 um
       straight)
   * - worst setup, SS and FF
     - +177.4 ps (``u_part1``), +487.0 ps
     - +438.8 ps (``u_part4``), +675.5 ps
   * - worst hold, FF and SS
     - +47.6 ps (``u_part0``), +109.5 ps
     - +12.2 ps (``u_part5``), +54.2 ps
   * - top's share of the worst path, setup at SS and hold at FF
     - +24.3 ps, -3.3 ps
     - +166.5 ps, -2.4 ps

.. list-table:: ``coll_`` ports
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Inputs: ``coll_ready``, ``coll_ack``, ``coll_nack``
     - Outputs: ``coll_valid``, ``coll_resp``, ``coll_parity``, ``coll_data``
   * - budget in ``func`` and ``mbist``, max and min
     - 500 ps, 20 ps
     - 500 ps (``coll_valid`` and ``coll_resp`` 750 ps), 0 ps
   * - budget in ``shift``, max and min
     - 4,000 ps, 20 ps
     - 4,000 ps, 0 ps
   * - top register
     - the column control of column k in the spine (``u_coll/g_column[k].u_control``). ``coll_ready`` comes from
       ``ready_q`` and the owed response flags, and from both partitions' ``coll_valid`` and ``coll_resp`` through
       the grant gates and, in columns 0 to 2, the response hold-off's gate (``g_holdoff.u_holdoff``), so a path runs from each partition's link registers to its partner's ``coll_ready``, and
       through ``coll_resp`` to its own, within the spine. ``coll_ack`` comes from the outcome lane and the
       response registers, ``coll_nack`` from the outcome lane alone
     - the conveyor register C(k) in the north strip (``u_coll/g_column[k].u_conveyor``) through its three-way
       select, and for ``coll_valid`` and ``coll_resp`` the column control's owed response flags and response
       registers, the hold-off's copy of the owed flags and, in columns 0 to 2, the next column's ``ready_q`` and its copy of C(k)'s valid bit. Both also
       reach ``coll_ready`` through the grant gates
   * - farthest wire, ``t-eco-9``
     - ``u_part7``: ``coll_ready`` from ``g_column[3].u_control/g_follow.ready_q``, 74.7 um through 1 repeater
       (70.4 um straight)
     - ``u_part6``: ``coll_resp`` to C2 bit 8, 501.2 um through 4 repeaters (227.7 um straight). A data bit
       travels up to 372.1 um (``u_part4`` to C0 bit 13, 357.8 um straight)
   * - worst setup, SS and FF
     - +185.9 ps (``u_part4``), +576.4 ps
     - **-233.3 ps** (``u_part4``, ``coll_data[7]``), +106.5 ps
   * - worst hold, FF and SS
     - +48.8 ps (``u_part6``), +113.4 ps
     - +42.2 ps (``u_part0``), +151.4 ps
   * - top's share of the worst path, setup at SS and hold at FF
     - +115.7 ps, +5.7 ps
     - **-305.9 ps**, +8.9 ps

The ``coll_`` figures of ``t-eco-9`` predate the grant of a slot to one partition, before which ``coll_ready``
came from the column control's registers alone and ``coll_valid`` and ``coll_resp`` had the 500 ps budget of the
other outputs.

.. list-table:: ``bist_`` ports
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Inputs: ``bist_active``, ``bist_op``, ``bist_addr``, ``bist_background``, ``bist_invert``
   * - budget in ``func`` and ``mbist``, max and min
     - 500 ps, 20 ps
   * - budget in ``shift``, max and min
     - 4,000 ps, 20 ps
   * - top register
     - BIST broadcast stage 0 (``spine_bist_*``) at column 0 for columns 0 and 1, the distributor's spine stages 1
       and 2 (``u_dist/g_stage[k].u_stage/bist_*``) for columns 2 and 3
   * - farthest wire, ``t-eco-9``
     - ``u_part1``: ``bist_op`` from ``spine_bist_op[0]``, 331.5 um through 5 repeaters (289.1 um straight)
   * - worst setup, SS and FF
     - +270.0 ps (``u_part5``, ``bist_addr[7]``), +542.9 ps
   * - worst hold, FF and SS
     - +127.4 ps (``u_part2``), +244.6 ps
   * - top's share of the worst path, setup at SS and hold at FF
     - -17.2 ps, +82.8 ps

.. list-table:: Reset and index
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Inputs: ``core_rst_n``, ``part_index``
   * - budget in ``func`` and ``mbist``, max and min
     - 500 ps, 20 ps
   * - budget in ``shift``, max and min
     - 4,000 ps, 20 ps
   * - top register
     - the reset copy of each column beside its pins: ``g_column_reset[k].u_spine`` for columns 0 and 1,
       ``u_part_reset2`` for column 2 and the last stage of ``u_part_reset3`` for column 3. ``part_index`` is tied
       by TIELO and TIEHI cells and carries no timed path
   * - farthest wire, ``t-eco-9``
     - ``u_part0``: 10.9 um through 1 repeater (10.7 um straight)
   * - worst setup, SS and FF
     - +287.0 ps (``u_part4``), +587.8 ps
   * - worst hold, FF and SS
     - +55.1 ps (``u_part2``), +116.3 ps
   * - top's share of the worst path, setup at SS and hold at FF
     - +261.5 ps, +10.6 ps

``test_mode`` and ``scan_en`` are held by case analysis in every mode, and ``scan_in`` and ``scan_out`` are false
paths in ``func`` and ``mbist``, so the scan and test group is timed in ``shift`` only, and only through
``scan_in`` and ``scan_out``. The partition's 48 chains run from the south pins to the partitions and back without
a top register.

.. list-table:: Scan and test, ``shift``
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Inputs: ``scan_in``, ``scan_en``, ``test_mode``
     - Output: ``scan_out``
   * - budget in ``func`` and ``mbist``, max and min
     - 500 ps, 20 ps
     - 500 ps, 0 ps
   * - budget in ``shift``, max and min
     - 4,000 ps, 20 ps
     - 4,000 ps, 0 ps
   * - top end
     - the ports ``scan_in[4]`` to ``scan_in[51]`` on the south edge, 4,000 ps input delay in ``shift``
     - the ports ``scan_out[4]`` to ``scan_out[51]``, 4,000 ps output delay in ``shift``
   * - farthest wire, ``t-eco-9``
     - ``u_part4``: from ``scan_in[31]``, 587.9 um through 5 repeaters (482.4 um straight)
     - ``u_part4``: to ``scan_out[31]``, 754.7 um through 8 repeaters (677.3 um straight)
   * - worst setup, SS and FF
     - +5,317.6 ps (``u_part3``), +5,529.2 ps
     - +5,066.1 ps (``u_part4``), +5,347.9 ps
   * - worst hold, FF and SS
     - +71.4 ps (``u_part6``), +132.0 ps
     - +129.8 ps (``u_part7``), +230.8 ps
   * - top's share of the worst path, setup at SS and hold at FF
     - **-465.0 ps**, +50.1 ps
     - **-718.9 ps**, +111.8 ps

The worst slack of each placement in ``func`` (``shift`` for the scan group) is given below, setup at SS above hold
at FF.

.. list-table:: Worst slack by placement (ps), ``t-eco-9`` with ``p-signoff-1``
   :header-rows: 1
   :widths: 16 12 9 9 9 9 9 9 9 9

   * - Group
     - Check
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - ``u_part4``
     - ``u_part5``
     - ``u_part6``
     - ``u_part7``
   * - ``dist_`` inputs
     - setup, SS
     - +280.5
     - +177.4
     - +344.3
     - +283.1
     - +298.6
     - +188.5
     - +360.1
     - +354.9
   * - ``dist_`` inputs
     - hold, FF
     - +47.6
     - +163.3
     - +122.6
     - +130.4
     - +51.0
     - +163.7
     - +123.0
     - +130.6
   * - ``dist_`` outputs
     - setup, SS
     - +470.0
     - +611.1
     - +628.2
     - +512.2
     - +438.8
     - +640.6
     - +628.8
     - +520.3
   * - ``dist_`` outputs
     - hold, FF
     - +79.3
     - +15.9
     - +21.7
     - +45.4
     - +92.9
     - +12.2
     - +48.0
     - +49.1
   * - ``coll_`` inputs
     - setup, SS
     - +204.8
     - +314.1
     - +319.0
     - +208.5
     - +185.9
     - +315.8
     - +320.5
     - +286.7
   * - ``coll_`` inputs
     - hold, FF
     - +50.1
     - +53.6
     - +55.4
     - +62.8
     - +50.2
     - +54.6
     - +48.8
     - +52.4
   * - ``coll_`` outputs
     - setup, SS
     - -211.4
     - +7.7
     - +28.9
     - -16.4
     - -233.3
     - +26.0
     - +3.2
     - +26.2
   * - ``coll_`` outputs
     - hold, FF
     - +42.2
     - +60.4
     - +63.8
     - +69.5
     - +59.3
     - +69.0
     - +72.1
     - +68.7
   * - ``bist_`` inputs
     - setup, SS
     - +470.0
     - +270.6
     - +343.9
     - +487.6
     - +448.6
     - +270.0
     - +343.6
     - +487.5
   * - ``bist_`` inputs
     - hold, FF
     - +150.0
     - +280.0
     - +127.4
     - +142.1
     - +149.8
     - +281.0
     - +127.9
     - +142.2
   * - reset inputs
     - setup, SS
     - +288.8
     - +352.4
     - +416.5
     - +370.7
     - +287.0
     - +345.1
     - +415.8
     - +377.0
   * - reset inputs
     - hold, FF
     - +115.6
     - +77.6
     - +55.1
     - +71.3
     - +117.2
     - +84.6
     - +56.0
     - +71.4
   * - scan inputs
     - setup, SS
     - +5,461.2
     - +5,541.9
     - +5,480.9
     - +5,317.6
     - +5,336.9
     - +5,478.3
     - +5,563.1
     - +5,419.1
   * - scan inputs
     - hold, FF
     - +147.2
     - +90.7
     - +119.5
     - +195.5
     - +167.2
     - +108.8
     - +71.4
     - +152.7
   * - scan outputs
     - setup, SS
     - +5,176.0
     - +5,402.8
     - +5,353.6
     - +5,501.8
     - +5,066.1
     - +5,324.8
     - +5,442.3
     - +5,543.4
   * - scan outputs
     - hold, FF
     - +357.9
     - +224.4
     - +175.2
     - +168.4
     - +380.6
     - +266.8
     - +185.6
     - +129.8

Only the ``coll_`` outputs miss, in column 0 (``u_part0`` -211.4 ps, ``u_part4`` -233.3 ps) and at ``u_part3``
(-16.4 ps). On the worst path the partition keeps +72.6 ps of its share, and the top takes 305.9 ps more than its
500 ps. The links cross the north row as planned, but the item registers of C0 are not ordered by bit along the
north strip, so a data bit runs up to 357.8 um from its pin to its register instead of about 190 um.
``coll_valid`` and ``coll_resp`` steer the select of all 241 bits and reach registers up to 274.3 um away. The miss
is therefore one of the top's placement and not of the budget.

The scan group passes by more than 5 ns in ``shift``, but its budgets do not add up. The top's own ``scan_in`` and
``scan_out`` ports have 4,000 ps in ``shift``, as the partition's scan pins do, so the wire of up to 755 um between
the south edge and a partition has no time of its own, and the top's share is -465.0 ps for the inputs and
-718.9 ps for the outputs at SS. Three smaller overruns are covered by the partition's margins. At FF the fastest
``dist_`` input arrives 3.3 ps before the 20 ps minimum, and the ``dist_credit`` capture of ``u_part5`` needs the
output held 2.4 ps beyond the 0 ps minimum. At SS the ``bist_`` path to ``u_part5`` uses 17.2 ps more than its
500 ps.

Known limits
------------

- The block is not signed off. The top's sign-off run ``t-signoff-6`` meets setup (+2.5 ps at SS) and hold
  (+3.1 ps at FF), and so does the flat analysis of both levels in every mode, but it leaves 13 pins over the
  slew limit at hold-off gates and repeaters of the fourth ECO round, 27 router violations (where the west strip
  meets the spine at the corners of ``u_part4`` and ``u_part0``, and at ``u_part7``'s east edge), 13 LVS shorts
  and 85 DRC markers, and fails the macro check on the abstract copy. IR drop and the clock across both levels
  pass (skew 77.4 ps at SS, 68.1 ps at FF).
- The response hold-off (see the specification, Collector) keeps a response out of an in-order tone's slot
  only while the tone has waited at most five cycles for a slot and the response has been held off for fewer
  than 24 cycles, and it never holds a response owed the next slot. A response owed its slot while no credit from
  further east was in the lane could still take the slot of a tone whose credit came later. A response let
  through after 24 cycles can take an in-order tone's slot. That the bound acts only in streams whose results do
  not meet, where the tone waits one cycle, rests on the top testbench's ``respond`` run (bursts that begin at
  every partition, no tone above 45 cycles) and ``stream`` run (no tone above 44 cycles), not on a proof.
- The kit's ``fakeram_256x128`` and ``fakeram_256x64`` have typical Liberty views only, which are used at every
  corner with a derate of 10%. Every figure that rests on them is an estimate, among them the SRAM path slack, the
  partition's timing views, the hold at the SRAM inputs and the power and IR figures above.
- The fakerams have no layout, and the GDS holds them as empty cells. DRC and LVS do not see their insides, and
  a real SRAM must replace them.
- The reserved-tone table can replay a slot's older vector after a symbol that leaves out its reserved tone
  (see the specification, section Enable).
- In ``shift`` the sign-off and the flat check time the functional D pins of scan flops whose scan enable comes
  from ``scan_en``. The kit's SDFHx1 Liberty gives pin D, beside its setup and hold arcs conditioned on ``!SE``,
  a third setup and hold arc with no condition, and OpenSTA applies that arc whatever SE holds. The D checks in
  ``shift`` are therefore pessimistic. Hold in ``shift`` missed by up to 23.7 ps at SS in the flat check of
  ``t-route-4``.
