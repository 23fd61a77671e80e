Palawan-THP implementation
==========================

Palawan-THP is built in two levels. The partition ``thp_partition`` holds one eighth of the tone range with its
six coefficient SRAMs and two load SRAMs. It is placed and routed once, and its abstract is placed eight times in
the top level ``palawan_thp``. The top holds the distributor, the collector, the peak engine, the APB slave, the
MBIST sequencer and the reset and clock control, all in the strips and channels around the partitions. Function,
ports and registers are given in the Palawan-THP specification and the Palawan-THP interface document.

Figures in this document are of three kinds. A figure from a run names the build file that holds it. A plan
figure is derived here and has not been measured yet. A figure that rests on the SRAMs' timing is marked as an
estimate, because the kit's ``fakeram_256x128`` and ``fakeram_256x64`` Liberty files are typical views only and are
used at every corner with a derate.

Partition floorplan
-------------------

Size
~~~~

The partition is square, and its side is set by the specification's 53% utilization, taken as standard cells and
macros over the core. The floorplan stage (``flow/thp_partition/floorplan.tcl``) computes the side from the
synthesized netlist each time it runs. It counts each flop as the SDFH scan flop that later replaces it, and it takes
the macro areas from the kit's LEF files.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Quantity
     - Value
     - Source
   * - standard cells after synthesis
     - 45,858 cells, 6,004.1 um\ :sup:`2`
     - ``build/flow/thp_partition/1_synth.stat``
   * - flops among them
     - 5,373 DFFHQNx1
     - same
   * - cell area with SDFHx1 in place of every flop (+0.0729 um\ :sup:`2` a flop)
     - 6,395.8 um\ :sup:`2`
     - ``build/flow/thp_partition/2_floorplan.log``
   * - six ``fakeram_256x128`` of 16.72 x 84 um
     - 8,426.9 um\ :sup:`2`
     - kit LEF
   * - two ``fakeram_256x64`` of 16.72 x 42 um
     - 1,404.5 um\ :sup:`2`
     - kit LEF
   * - cells and macros
     - 16,227.2 um\ :sup:`2`
     -
   * - core at 53%, square side
     - 174.98 um
     -
   * - side rounded up to the 0.27 um row grid (649 rows)
     - 175.23 um, utilization 52.8%
     - ``build/flow/thp_partition/2_floorplan.log``
   * - die, with four rows (1.08 um) around the core
     - 177.39 x 177.39 um
     - same

The first estimate of 26,000 cells gave a side of about 160 um. At 53% a 160 um core holds only 3,737 um\ :sup:`2`
of cells beside the macros, against the 6,396 um\ :sup:`2` synthesized, and the side therefore grew to 175 um.
The floorplan adds tap and tie cells, and placement and repair add and remove buffers. After timing repair the
partition holds 46,264 cells at 52.9% (``build/flow/thp_partition/6_repair.summary``).

Macro placement
~~~~~~~~~~~~~~~

The kit's SRAMs have all their signal pins on the west edge, on M4, and need 50 ps of hold at their inputs. They are
therefore placed in facing pairs, the west macro of a pair in MY and the east macro in R0, so that both pin edges
face a 10 um channel between them. The channel is a hard placement blockage from 2 um below the pair to its top,
and it holds only the wires to the macro pins. Each pair is 2 x 16.72 + 10 = 43.4 um wide.

Four pairs would need 173.8 um along one edge. Only the three coefficient pairs therefore stand along the north edge,
flush with the core's top, and take 130.3 um of it. The two gaps of 22.4 um between the pairs hold standard cells
and the vertical wiring of the north half. The load pair (u_load0 and u_load1) stands in the south half, flush
with the east edge and centred a quarter of the side above the south edge, beside the fold stage, which uses the
load data in cycle 2. The datapath fills the south half, and the output link reaches the north edge on M5 over the
coefficient macros, whose obstructions cover M1 to M4 only. The placement below is read from
``build/flow/thp_partition/2_floorplan.odb``, in partition coordinates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - u_coef0
     - MY
     - 1.08, 92.30
     - 17.80, 176.30
   * - u_coef1
     - R0
     - 27.81, 92.30
     - 44.53, 176.30
   * - u_coef2
     - MY
     - 66.96, 92.30
     - 83.68, 176.30
   * - u_coef3
     - R0
     - 93.69, 92.30
     - 110.41, 176.30
   * - u_coef4
     - MY
     - 132.84, 92.30
     - 149.56, 176.30
   * - u_coef5
     - R0
     - 159.57, 92.30
     - 176.29, 176.30
   * - u_load0
     - MY
     - 132.79, 23.86
     - 149.51, 65.86
   * - u_load1
     - R0
     - 159.52, 23.86
     - 176.24, 65.86

The channels measure 10.01 um after the macros are snapped to the site and pin grids.

Pins
~~~~

Every pin of the partition lies on its south edge in R0, which faces the spine in both rows, because the south
row is placed MX. The output link's pins share that edge, so that both rows' links can cross the north row to
the conveyor in the north strip on M7. Pins are spread evenly along the edge on M5 tracks, with ``core_clk`` in
the middle, and the bits of ``coll_data`` and ``dist_data`` in increasing order from west to east, so that the
top's stage registers line up with them.

.. list-table::
   :header-rows: 1
   :widths: 16 64 10 10

   * - Edge
     - Ports
     - Pins
     - Pitch (um)
   * - south
     - ``core_clk``, ``core_rst_n``, ``part_index``, ``dist_*``, ``bist_*``, ``coll_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 487
     - 0.36
   * - north, east, west
     - none
     - 0
     -

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M6 and the clock on M4 to M6. M1 and M2 carry the cell rails. The supply straps run
vertically on M5 and horizontally on M6, and the M6 straps are the partition's supply pins, which the top joins
from M7. Over each SRAM a closer M5 grid taps the macro's M4 supply rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M5 over SRAMs
     - straps to the macro's M4 rails
     - 0.12
     - 2.16
   * - M6
     - straps, supply pins
     - 0.288
     - 5.4

Top floorplan
-------------

Outline
~~~~~~~

The eight partitions form two rows of four with channels of 10 um between them. The north row is placed R0 and
the south row MX, so that every input edge faces the horizontal channel between the rows, the spine. Strips of
35 um on the west and east edges and 20 um on the north and south edges hold the rest of the top. With partition
side P the outline is

* width = 2 x 35 + 4P + 3 x 10 = 4P + 100 um,
* height = 2 x 20 + 2P + 10 = 2P + 50 um,

which is twice as wide as tall for any P. With the first estimate of P = 160 um this gave 740 x 370 um.
The floorplan stage (``flow/palawan_thp/floorplan.tcl``) steps partition positions on a 0.432 um grid, a
multiple of both the site and the M5 track pitch, so that the pins of all eight copies lie on the top's tracks,
and rounds the rows to 0.27 um. With the partition die of 177.93 um this gives the figures below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Limit
   * - die
     - 813.89 x 406.62 um (width / height 2.002)
     - twice as wide as tall
   * - channels between partitions
     - 10.42 um (vertical), 10.26 um (spine)
     - 12 um at most
   * - west and east strips
     - 35.42 um and 35.48 um
     -
   * - north and south strips
     - 20.25 um
     -
   * - partitions, of the die area
     - 253,270 um\ :sup:`2`, 76.5%
     -

Regions
~~~~~~~

Only M7 of the top's signal layers passes over a partition, and M7 runs vertically. All horizontal traffic of the
top therefore runs in the spine and the strips on M2, M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Region
     - Contents
     - Horizontal tracks on M4 and M6
   * - spine
     - spine stages 0 to 2 and their broadcast of the ``dist_`` and ``bist_`` buses, column controls, credit
       return registers, outcome lane, peak report lane, reset registers and synchronizer, clock trunk
     - 373, for about 300 signals
   * - west strip
     - tone input pins, input register, distributor, reserved-tone lookup, peak engine, command bridge (core half)
       and MBIST sequencer
     -
   * - east strip
     - output register, host response register, heads of the outcome and notice lanes, peak report register and
       ``peak_ready`` flop, output and peak report pins
     -
   * - north strip
     - conveyor registers C0 to C3
     - 737, for about 250 signals at every cut
   * - south strip
     - APB register file, notice lane, south pins
     - 737

The spine carries one copy of the 210 shared ``dist_`` bits, the ``dist_valid`` bits of the columns still ahead,
the ``bist_`` bits, the credits, the outcome lane and the peak report lane. Each stage's bit lies beside its
column's pin, so that no cut carries the bus twice. The north strip carries the conveyor, 242 bits, and each
column's links, 2 x 240 wires, cross the north row on M7 to it. M2 adds about 6 tracks a row between the rails in
both regions.

The top's standard cells can only be placed in the strips and channels, because the rows under the partitions are
cut. During global placement each unit is fenced (``flow/palawan_thp/place.tcl``): the west strip, the south
strip, the east strip, the centre of the spine for the reset synchronizers, and for each column one fence in the
spine and one in the north strip, each as wide as the column's partitions, so that every stage bit is placed
beside its pins. The fences are removed before repair and the clock tree, so that buffers can sit next to their
loads. After global placement each spine stage register is moved to the x of its bit's pin in its column, and each
conveyor item register, with the gates in front of it that serve it alone, to the x of the link pins that it
reads, so that a link runs straight up over the north row and an item moves one pitch to the next column.

Repair and clock buffers that land over a partition are moved up or down into the nearer strip or the spine,
never sideways into a channel, from where their wires would cross the partition. Clock cells over a partition
of the first or last column may also move sideways into the west or east strip.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 60 10 8 10

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch (um)
   * - west
     - ``tone_in_valid``, ``tone_in_ready``, ``tone_in_data``
     - 206
     - M4
     - 1.57
   * - east
     - ``tone_out_*``, ``peak_*``
     - 273
     - M4
     - 1.19
   * - south
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 191
     - M5
     - 3.8
   * - north
     - none
     - 0
     -
     -

West and east pins are spread over the middle 80% of the edge, south pins over the middle 90%. On the east edge
``tone_out_valid``, ``tone_out_ready``, ``tone_out_parity`` and the ``peak_*`` pins lie in the middle, at the
spine, with half of ``tone_out_data`` on either side.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only power, and the M9 straps are
the block's supply pins. Over each partition, M7 straps join the partition's M6 supply pins to the M8 mesh.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - cell rails in the strips and channels
     - 0.018
     - 0.54
   * - M7
     - vertical straps, also over the partitions
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 21.6
   * - M9
     - vertical straps, supply pins
     - 1.6
     - 21.6

The vias between M2 and M7 and between M6 and M7 are placed on a 0.078 um cut pitch, and those between M8 and M9
on 0.114 um, because the DRC deck spaces V6 and V8 wider than pdngen's default arrays. The stacks from the M2 rails
to M7 are two cuts wide, so that their M3 to M6 pads leave most of the tracks under a strap free for signals.

Power and IR drop
-----------------

The specification allows a static drop of 3% on each rail, counted from the block's supply pins to every cell
and macro. The drops of the two levels add, and the limit is shared out between them. The top carries the
current of the whole block from its M9 pins down to each partition over long M9, M8 and M7 paths, and takes the
larger share. Inside a
partition the current enters the M6 pins from M7 straps every 10.8 um and spreads only a few microns, and the
partition takes the smaller share. The IR check runs at the typical corner (0.70 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Limits file
   * - ``thp_partition``
     - 0.75%
     - 5.25 mV
     - ``signoff/thp_partition.limits.toml``
   * - ``palawan_thp``
     - 2.25%
     - 15.75 mV
     - ``signoff/palawan_thp.limits.toml``
   * - both
     - 3%
     - 21 mV
     -

The SRAMs are counted at the specification's power, 6 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram_256x64``. That is 44 mW a partition and 352 mW for the 64 macros, about 0.5 A at 0.70 V before any
logic. The logic's power comes from the sustained workload run on the final netlist and has not been measured.
Until the bump positions are fixed, the top's drop is computed with every M9 strap as a feed point, which gives a
lower figure than feeds at the bumps only.

Clocking
--------

``core_clk`` runs at 1.0 GHz in the functional and MBIST modes and at 100 MHz in scan shift. ``apb_clk`` runs at
100 MHz and is asynchronous to it. The specification limits the insertion delay to 600 ps from the block's clock
pin to every flop and SRAM clock pin in every mode, so that the block matches the transmit blocks beside it, and
limits the skew to 100 ps across both levels, SRAM pins included. The budget is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Segment, at SS
     - Budget
     - Measured
   * - ``core_clk`` pin to each partition's ``core_clk`` pin, by a trunk from the south edge up a channel to a
       hub at the spine's centre and along the spine
     - 260 ps
     - 245.9 to 247.7 ps (``t-place-19``, after the tree)
   * - partition ``core_clk`` pin to its flops and SRAM clock pins
     - 300 ps
     - 220.0 to 262.1 ps from the clock port through its BUFx4 driver (``make check-clock`` on ``p-eco-7``);
       registers' mean 205.4 ps from the pin at sign-off
   * - margin to the limit
     - 40 ps
     - 58.3 ps: 541.7 ps at worst across both routed levels at SS (``t-eco-9`` with ``p-signoff-1``)
   * - top flops
     - balanced to the partitions' flops
     - 426.3 to 480.9 ps, mean 444.0 ps, against the partitions' pins at 246 ps plus 195.9 ps (``t-place-19``,
       after the tree)
   * - skew across both levels, SRAM pins included
     - 100 ps
     - 42.1 ps inside the partition alone (``p-eco-7``); 181.5 ps across both routed levels in ``func``, both
       ends in the top (``t-eco-9`` with ``p-signoff-1``)

The partition's tree is built by the project's own stage (``flow/cts.tcl`` with ``flow/thp_partition/cts.tcl``). The
SRAM clock pins are taken off the net before the tree is built, the registers are grouped into leaves of equal size,
and each clock gate is copied into the leaves of its registers, so that a gate copy stands where a leaf buffer would
and adds no level. The leaves are fed by a BUFx12f tree on M5 wire estimates. Each SRAM clock pin then gets a buffer
of its own beside the nearest VDD strap, and the buffers that lie within 25 um of one another share a branch buffer,
placed halfway between its feed and its SRAMs. The feed is the stem nearest the SRAMs or one of the two nets above
it, whichever brings the pins nearest the mean register arrival on placement estimates. The partition sets no lead
for the SRAMs (``early_lead_ps`` is 0), so their clock pins are balanced with the registers.

The top's tree (``flow/palawan_thp/cts.tcl``) runs a trunk from the south clock pin to a hub at the spine's centre
and an H along the spine, with the same buffers and wire to every partition pin. The top's registers are grouped by
place into taps no wider than 100 um, and the taps hang on the trunk's nodes. Each tap is balanced by delay cells in
its feed to the partitions' mean register arrival, which is the pins' mean arrival plus the registers' mean lead
behind the pin at SS that the partition's slow view session writes (``thp_partition_clock.txt``, 192.6 ps for
``p-signoff-2``). Before the top's tree is built, the partitions' clock pins take the same figure from that file as a
negative ideal latency, so that placement and repair see the partitions clocked as the tree will clock them. The
clock gates are leaves of the tree, as in the partition. Their registers are hung on the ungated clock while the
tree is built, and each leaf of gated registers is then driven by the gate or an ICGx8DC copy of it. With a subtree
below each gate instead, the gated registers came 90 to 150 ps behind their gate, and the top's registers could not
come earlier than 520 ps (``t-place-18``, ``t-cts-7``). Each tap's feed starts with a buffer at its node, so that a
node drives short stubs only and each long feed wire has a driver of its own.

The tree is balanced on placement estimates, and the routed clock wires differ from those net by net, by up to
70 ps at a tap's input (``t-eco-9``). The ECO stage therefore measures each tap's registers on the routed
parasitics, and a tap more than half a stage early gets delay buffers (BUFx2, about 15 ps each at SS) in front
of its input, at its own place. A tap that comes late is reported.

A partition has 976 SRAM input pins (six times 138 and two times 74), each driven from a flop through the BIST
multiplexer of the SRAM wrapper, and each with 50 ps of hold. With the SRAM clock balanced to the registers, the
launching path must cover 50 + 10 = 60 ps at FF. The shortest such path takes 82.1 ps at FF on the placed partition
with ideal clocks (``p-cts-1``), so the SRAM pins need no lead and the paths no delay cells. A lead would only be
taken from the skew budget.

As routed, the SRAM clock pins come somewhat ahead of the registers, because their feeds are chosen on placement
estimates, which price the long SRAM branch wires higher than extraction does. On the stage's own extraction of
``p-route-3`` (the same tree on the RTL of ``p-eco-4``) they arrive at 181.0 to 191.5 ps at SS against a register
mean of 204.8 ps, about 18 ps ahead. ``make check-clock`` without parasitics estimates the wires from placement with
the platform's clock resistance and rates the SRAM branches slowest instead, so its latest pin in the table above is
the clock pin of ``u_coef0``.

The hold at the SRAM inputs rests on this tree. After the tree stage of ``p-cts-1`` it was +20.0 ps at FF at worst
(``u_load0`` ``addr_in[3]``), with no hold buffer at any SRAM input. The signed-off layout has no report of the SRAM
inputs alone, and its sign-off hold check, which covers them through the macros' hold arcs, finds no endpoint below
+13.8 ps at FF (``p-signoff-2``). These figures are estimates, because the fakeram models have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - SRAM path at SS (estimate)
     - Time left for the path
     - Reserve kept
     - Worst slack, ``p-signoff-1``
   * - flop to SRAM input: 1,000 - 30 uncertainty - 50 setup
     - 920 ps
     - 25 ps
     - 276.7 ps
   * - SRAM read data to flop: 1,000 - 30 uncertainty - 218 x 1.10 clock-to-output - 23 setup
     - about 707 ps
     - 25 ps
     - 206.1 ps

The specification requires every functional SRAM path to keep 25 ps of setup slack, and
``scripts/check_sram_slack.tcl`` holds the placed or routed database to it.

Clock gates are ICG cells (ICGx1_ASAP7_75t_R in the netlist, ICGx8DC once they are leaves of the tree) behind
the wrapper ``thp_clock_gate``, with their test enable on ``test_mode``. The partition has 32 of them and the top 52 (``build/flow/thp_partition/1_synth.stat``,
``build/flow/palawan_thp/1_synth.stat``). In scan shift ``test_mode`` opens all gates. The clock tree has no
multiplexer. Scan shift and MBIST use the same tree, and the shift clock is slowed at its source.

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C), with the following margins in every
mode.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
   * - ``core_clk`` period
     - 1,000 ps (``func``, ``mbist``), 10,000 ps (``shift``)
   * - ``apb_clk`` period
     - 10,000 ps
   * - uncertainty
     - 30 ps setup, 10 ps hold
   * - on-chip variation, cells and nets
     - 0.95 early, 1.05 late
   * - on-chip variation, SRAM cells (typical view only)
     - 0.90 early, 1.10 late

The exceptions to these margins are listed under Timing exceptions below.

Top ports
~~~~~~~~~

The top's budgets are the specification's, as ``signoff/palawan_thp.limits.toml`` states them and
``constraints/palawan_thp.*.sdc`` sets them. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs drive 4 fF.
Minimum delays are 0 ps. The ``core_clk`` budgets count from the mean clock arrival at the registers of both levels,
the top's and the partitions', so the clock tree's insertion does not reduce them. The flat analysis of both levels
(``scripts/check_flat_timing.sh``) computes that mean directly and takes the budgets as they stand.

In the top's own analysis, in its flow and sign-off, the partitions are timing views, and the mean counts the top's
registers only. The top's clock stage balances those to the partitions' registers, and every ``core_clk`` budget
there is tightened by a level margin of 25 ps on both sides: input and output maximum delays are 25 ps larger and
minimum delays 25 ps smaller (-25 ps). The top's own checks are then at least as strict as the reference of both
levels as long as the two means differ by at most 25 ps, and the flat analysis checks the reference itself.
``apb_clk`` reaches no partition, so its budgets are the same in both analyses. The table gives the budgets before
the margin.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - ``tone_in_valid``, ``tone_in_data``
     - ``core_clk``
     - 400
     -
   * - ``tone_in_ready``
     - ``core_clk``
     -
     - 450
   * - ``tone_out_valid``, ``tone_out_data``, ``tone_out_parity``
     - ``core_clk``
     -
     - 450
   * - ``tone_out_ready``
     - ``core_clk``
     - 500
     -
   * - ``peak_valid``, ``peak_data``
     - ``core_clk``
     - 500
     -
   * - ``peak_ready``
     - ``core_clk``
     -
     - 450
   * - ``test_mode``, ``scan_en``, ``scan_in`` (chains other than 3)
     - ``core_clk``
     - 500
     -
   * - ``scan_out`` (chains other than 3)
     - ``core_clk``
     -
     - 450
   * - ``apb_*``, ``scan_in[3]``, ``scan_out[3]``
     - ``apb_clk``
     - 4,000
     - 4,000
   * - every port in ``shift``
     - as above
     - 4,000
     - 4,000

Partition ports
~~~~~~~~~~~~~~~

One constraint set (``constraints/thp_partition.*.sdc``) serves all eight placements, and each budget must hold for
the placement whose pins lie farthest from the top logic at the other end. Mirroring a partition changes none of
its delays. A budget is the time that the top may use outside the partition, and the partition keeps the rest of
the period, 1,000 - 500 - 30 = 470 ps, for its own path between pin and register.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Ports
     - Input max (ps)
     - Input min (ps)
     - Output max (ps)
     - Output min (ps)
   * - ``dist_valid``, ``dist_kind``, ``dist_slot``, ``dist_parity``, ``dist_data``, ``bist_*``, ``coll_ready``,
       ``core_rst_n``, ``part_index``, ``test_mode``, ``scan_en``, ``scan_in``
     - 500
     - 20
     -
     -
   * - ``dist_credit``, ``dist_host_credit``, ``coll_parity``, ``coll_data``, ``scan_out``
     -
     -
     - 500
     - 0
   * - ``coll_valid``, ``coll_resp``
     -
     -
     - 750
     - 0
   * - every port in ``shift``
     - 4,000
     - 20
     - 4,000
     - 0

The budgets follow from the top floorplan, in which no top path timed in one cycle spans more than one hop. Each
input of a partition is driven by a top register in its own column or in the column before it. Spine stage 0 at
column 0 drives the ``dist_`` and ``bist_`` pins of columns 0 and 1, and stages 1 and 2 drive columns 2 and 3. The
reset copies and the column controls lie in the spine beside the pins. The longest of these wires is one
partition pitch along the spine (188.35 um) plus the spread of the pins along the edge, under 370 um in every
case. A 370 um line on M5, launched by a register and repeated with BUFx12 every 75 um, arrives about 360 ps after
the clock edge at SS with the 5% late derate (an OpenSTA estimate without placement,
``build/constraints/budgets.rst``). The spine runs on M4 and M6, whose resistance is 5% above and 39% below that
of M5. Of the remaining 140 ps, up to 100 ps cover the skew between the top's registers and the partition's.

On the output side the ``coll_`` pins of both partitions of column k face the spine, and their links cross the north
row on M7 to the conveyor register C(k) in the north strip, about 190 um from the pins, through the three-way select
in front of it (the item from upstream, from the north or from the south partition). ``coll_valid`` and
``coll_resp`` steer that select for all 241 bits of C(k) and also reach the column control in the spine.
``coll_ack`` and ``coll_nack`` come from the column control's registers through one or two gates. The credits go to
the first return register of their column, which for column 0 is the distributor's own credit register. The wires
and slack measured in the routed layout are given in the Palawan-THP integration notes, section Partition budgets.

``coll_ready`` comes from the column control's free-slot register (``ready_q``) and owed response flags through the
grant gates, which also read both partitions' ``coll_valid`` and ``coll_resp``. In columns 0 to 2 the response
hold-off beside the column control adds one gate on ``coll_valid`` into the grant gates and the select, and one on
``coll_ready``, both opened by its own registers. The link registers of each partition
therefore reach ``coll_ready`` of its partner, and through ``coll_resp`` its own, within the cycle, over a path that
stays in the spine beside the column's pins. ``coll_valid`` and ``coll_resp`` therefore have an output budget of
750 ps, which the partition meets by driving them straight from its link registers, within 220 ps of the mean
register arrival. That leaves the top 280 ps of ``coll_ready``'s input budget for the wires and the grant gates.
The top's own analysis times the path through both partitions' timing views, and the flat analysis on the
netlists.

The input minimum of 20 ps is the clock-to-output of the fastest top flop at FF, 20.5 ps for an SLVT DFFHQNx1,
before any wire. The output minimum of 0 ps asks only that an output change after the capture edge, which the
partition's own clock-to-output gives.

The credits of column 0 enter the distributor both at its credit registers and, through the multiplexer of the
interleaving pointer, at the register of ``tone_in_ready``. That is the only output path of a partition into
the west strip without a register between, about 190 um from partitions 0 and 4. The other columns' credits
reach the distributor through one register for each hop.

Timing exceptions
~~~~~~~~~~~~~~~~~

The partition's constraints contain no timing exception in any mode. The top's exceptions bound its two
asynchronous reset pins and the paths between ``apb_clk`` and ``core_clk``, and ``constraints/palawan_thp.tcl``
sets them for every mode. The ``func`` and ``mbist`` files add false paths on the scan ports, which are timed only
in ``shift``, against its 4,000 ps budgets. Case analysis selects a mode and is not counted as an exception.

The endpoint counts come from ``make check-exceptions`` (``scripts/exceptions.sh``). It reads each mode's SDC as
written and then again for every statement. A maximum delay is timed with all other statements in place and its
own value replaced by a bound of 10 us, which keeps its priority, and every endpoint with a path of more than 1 us
slack is counted. A false path takes precedence over every other exception, so it is timed alone in the same way.
The counts below were taken at SS with ideal clocks on the netlists synthesized from commit a2a763e
(``build/flow/palawan_thp/1_synth.v``, with the eight partitions flat from ``build/flow/thp_partition/1_synth.v``),
and are the same in all three modes (``build/checks/exceptions/results.txt``). Of the 55,532 timed endpoints of
each mode, 950 are covered by an exception.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 34 12

   * - Statement
     - Level, modes
     - Covers
     - Reason
     - Endpoints
   * - ``palawan_thp.tcl:75``, 1,000 ps maximum delay from ``core_rst_n`` and ``apb_rst_n``
     - top, all
     - the first flops of the three reset synchronizers, one for ``core_rst_n`` and two for ``apb_rst_n`` (in the
       APB and in the core domain)
     - The reset pins are asynchronous to both clocks and reach no other flop, so a bound replaces a budget.
     - 3
   * - ``palawan_thp.tcl:80``, 1,000 ps maximum delay from ``apb_clk`` to ``core_clk``
     - top, all
     - the first flops of the synchronizers of CTRL.ENABLE and of the command request
     - Both bits cross through three-flop synchronizers. The statement matches 752 endpoints, and the table and
       payload bounds below govern the other 750.
     - 2
   * - ``palawan_thp.tcl:81``, no hold check from ``apb_clk`` to ``core_clk``
     - top, all
     - every ``core_clk`` endpoint with a path launched by ``apb_clk``
     - The clocks are asynchronous, so a hold check between them has no meaning. Each crossing is either
       synchronized or held.
     - 752
   * - ``palawan_thp.tcl:82``, 1,000 ps maximum delay from ``core_clk`` to ``apb_clk``
     - top, all
     - the first flops of the synchronizers of the command acknowledge and of ENABLED
     - As in the other direction. The statement matches 195 endpoints, and the answer bound governs the other 193.
     - 2
   * - ``palawan_thp.tcl:83``, no hold check from ``core_clk`` to ``apb_clk``
     - top, all
     - every ``apb_clk`` endpoint with a path launched by ``core_clk``
     - As in the other direction.
     - 195
   * - ``palawan_thp.tcl:91``, 3,000 ps maximum delay from the reserved-tone table (416 flops) to ``core_clk``
     - top, all
     - the distributor's reserved-tone lookup and the peak engine's correlation, quadrant and request registers
     - The table changes only while the core is disabled, and the core reads it only under the synchronized
       enable (see below).
     - 600
   * - ``palawan_thp.tcl:103``, 3,000 ps maximum delay from the command payload (145 flops) to ``core_clk``
     - top, all
     - the command bridge's state, send, acknowledge, MBIST start and error registers and its response clock
       gate, and the distributor's spine data register (139 bits)
     - The payload is written with the CMD write and read only once the request has passed its three-flop
       synchronizer, at least three core cycles later.
     - 150
   * - ``palawan_thp.tcl:105``, 5,000 ps maximum delay from the answers (210 flops) to ``apb_clk``
     - top, all
     - the APB copies of the response word, the MBIST flags and the error bit
     - An answer is written no later than the edge at which the command bridge raises the acknowledge. The APB
       half copies it only after the acknowledge has passed three ``apb_clk`` flops, at least 20 ns later.
     - 193
   * - ``palawan_thp.func.sdc:18``, ``palawan_thp.mbist.sdc:24``, false path from ``scan_in``
     - top, ``func`` and ``mbist``
     - the scan input (SI) of the first flop of each chain
     - With ``scan_en`` held low no flop reads ``scan_in``.
     - 0 (52)
   * - ``palawan_thp.func.sdc:19``, ``palawan_thp.mbist.sdc:25``, false path to ``scan_out``
     - top, ``func`` and ``mbist``
     - the ``scan_out`` ports
     - With ``scan_en`` held low ``scan_out`` carries no data.
     - 0 (52)

The table flops cover 32 entries of a valid bit and a 12-bit tone. The table is written only while CTRL.ENABLE and
ENABLED are both 0, and every core reader (the distributor's lookup, and the peak engine through its ``run``
input) is qualified by the enable request, a register that follows the three-flop synchronizer. The first core
edge that samples with the request comes at least four core cycles after the enable flop changes, and that change
comes at least one APB transfer (20 ns) after the last table write. The table flops therefore take a bound of three
core cycles in place of the crossing's one, which leaves a cycle to spare. The testbench's host run writes the
table while enabled and reads it back, which shows that the refused writes change nothing, and its resets run
applies an APB reset while enabled.

The command payload is the CMD register's operation, partition, macro, address and write data fields. The
answers are the collector's host response word, the MBIST sequencer's result flags and the command bridge's error
and status registers.

The synthesized netlist has no scan chains, because they are stitched after placement, so the scan port false
paths cover no endpoint there. The figures in parentheses were counted in ``func`` and ``mbist`` on the hand-off
netlists of ``t-route-4`` and ``p-eco-4`` (``build/handoff/palawan_thp/final.v``, with the partitions flat from
``build/handoff/thp_partition/final.v``, in ``build/checks/exceptions-final-top/results.txt``). Those netlists
predate the partition's ``coll_ack`` and ``coll_nack`` ports, so they were read with the constraints of commit
cec269b, which had no payload and answer bounds yet. On them the two 1,000 ps crossing bounds governed 152 and 195
endpoints, because every reader of the held payload and answers took the crossing's bound.

The sign-off command keeps its own count for the top (``runs/signoff.csv``: 18 exceptions, 11,731 excepted of
35,883 timed endpoints), taken on an earlier routed layout with the partitions as Liberty views. It counts by its
own rule, which has not been compared with the one above.

Latency and throughput
----------------------

A tone takes two cycles in the input and spine registers, 37 in the partition and four in the collector. Eight
partitions start one tone every 36 cycles each. The figures below were measured on the RTL by ``make tb``.

.. list-table::
   :header-rows: 1
   :widths: 40 18 24 18

   * - Figure
     - Plan
     - Measured
     - Limit
   * - block latency, every tone of a full-rate symbol
     - 2 + 37 + 4 = 43 cycles
     - 43 (``build/tb/top/workload.log``, 8,192 tones)
     - 46
   * - partition latency, input register to output register
     - 37 cycles
     - 37 (``build/tb/part/workload.log``, 512 tones)
     - 39
   * - throughput, 8 x 1 GHz / 36
     - 222.2 Mtone/s
     - 221.7 (``build/tb/top/workload.log``)
     - 201.0, with 4,192 x 48,000 = 201.2 needed

Scan
----

Scan is inserted by the flow. After the floorplan and power grid, ``flow/scan.tcl`` swaps every DFFHQN for the
SDFH of the same drive and threshold voltage and joins its SE pin to ``scan_en``. After a first global placement,
``flow/place.tcl`` stitches the chains by location. The flops of each clock domain are sorted from west to east and
cut into as many stripes as the domain has chains, and each stripe is ordered as a serpentine from south to north
in bands of 10 um. The timing-driven placement follows. Chains never mix clock domains and need no lockup
latches. SDFHx1 has only a QN output, and the SI pin of each flop takes the QN of the one before, which inverts
the data at each flop. A bit
shifted in at ``scan_in`` is loaded into the k-th flop inverted k - 1 times and leaves ``scan_out`` inverted once for
every flop of the chain.

Each partition has six chains and the top four, none over the specification's 1,200 flops. The top's APB flops
form chain 3 of their own, shifted by ``apb_clk``. The partitions' chains run straight to top ports in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Top port bit
     - Chain
     - Clock
     - Flops
   * - 0, 1, 2
     - top core flops
     - ``core_clk``
     - 1,173, 1,173 and 1,174 (``build/flow/palawan_thp/scan_chains.txt``, ``t-place-18``)
   * - 3
     - top APB flops
     - ``apb_clk``
     - 894 (same)
   * - 4 + 6p + c
     - chain c of partition p (p = 0 to 7, c = 0 to 5)
     - ``core_clk``
     - 901 or 902 (``build/flow/thp_partition/scan_chains.txt``, ``p-eco-7``)

The top's 894 APB flops are the register file and table (885), the two synchronizers into the APB domain and the
APB reset synchronizer. At 100 MHz the longest chain shifts in about 11.7 us.

MBIST
-----

The sequencer runs March C- with a solid and a checkerboard background on all 64 macros at once, one operation a
cycle. The march takes 2 x 10 x 256 = 5,120 cycles. The clear of the fail flags, the spine and partition registers
of the broadcast, eight settling cycles and the status reads of the eight partitions over the response path add
the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
     - Limit
   * - MBIST command, core-domain arrival to response
     - 5,120 + pipeline
     - 5,270 cycles (``build/tb/top/mbist.log``)
     - 6,000

Size and cell mix
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Limit
   * - ``thp_partition``
     - 26,000
     - 45,858 (``build/flow/thp_partition/1_synth.stat``)
     - 52,000
   * - ``palawan_thp``, own logic
     - 17,000
     - 38,594 (``build/flow/palawan_thp/1_synth.stat``)
     - 34,000

The top's own logic is above its limit, and the peak engine alone has 18,423 of its cells. Synthesis maps to LVT
and RVT cells only, and SLVT cells enter only where timing repair needs them, against the specification's limit of
25% of the cells. After repair the partition has 189 SLVT cells, 0.4% (``build/flow/thp_partition/6_repair.summary``).

Measured so far
---------------

The runs and their figures are kept in ``runs/`` (``runs/README.rst`` has the table). The partition of the
redesigned RTL routes with no router violation and passes setup (+16.4 ps at SS), hold (+14.1 ps at FF), port
skew, slew and IR drop at sign-off, with one DRC marker left (``p-eco-7``). The top of the redesign has been
routed in detail once, with 251 router violations left and -118.0 ps at SS on the flow's extraction
(``t-route-6``), and the current RTL reaches -19.5 ps at SS with no overflow at global route (``t-place-18``).
Every SRAM path figure rests on the fakeram macros' typical-only Liberty and is an estimate.
