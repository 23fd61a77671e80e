Palawan-THP integration notes
=============================

Palawan-THP is delivered as one hard block, ``palawan_thp``, that holds eight copies of the hardened partition
``thp_partition`` and 64 SRAM macros. The plan outline is about 811 x 406 um, twice as wide as tall. Tone input
pins lie on the west edge, precoded output and peak report pins on the east edge, and APB, clock, reset and test
pins on the south edge. The block has two clocks, ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, asynchronous
to each other, and one asynchronous reset for each. Its ports and registers are given in the Palawan-THP interface
document, and its floorplan, budgets and clocking in the Palawan-THP implementation document.

The block is not signed off. Figures marked as measured name the run that gave them, and every other figure is a
plan figure.

Hand-off views
--------------

The flow runs from the repository's root with ``make``. ``make partition`` builds the partition's views, layout
picture and floorplan report, ``make top`` the top's database through timing repair, its picture and report, and
``make flow`` both. Sign-off (``signoff run signoff/LEVEL.toml``) writes the final netlist and extracts the
parasitics of a routed level itself.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 18 14

   * - View
     - Level
     - File
     - Built by
     - State
   * - GDS
     - both
     - ``build/flow/LEVEL/final.gds``
     - no target yet
     - not built
   * - LEF abstract
     - ``thp_partition``
     - ``build/flow/thp_partition/thp_partition.lef``
     - ``make partition-views``
     - not yet built, written from the repaired placement
   * - LEF abstract
     - ``palawan_thp``
     - none
     - no target yet
     - not built
   * - Liberty, SS and FF
     - ``thp_partition``
     - ``build/flow/thp_partition/thp_partition_slow.lib``, ``thp_partition_fast.lib``
     - ``make partition-views``
     - not yet built, written from the repaired placement with estimated parasitics
   * - Liberty, TT
     - ``thp_partition``
     - ``build/flow/thp_partition/thp_partition_typical.lib``
     - no target yet
     - not built
   * - Liberty
     - ``palawan_thp``
     - none
     - no target yet
     - not built
   * - synthesized netlist
     - both
     - ``build/flow/LEVEL/1_synth.v``
     - ``make partition-synth``, ``make top-synth``
     - built
   * - final netlist
     - both
     - ``build/signoff/LEVEL/layout/final.v``
     - ``signoff run``
     - needs a routed database
   * - SPEF, each corner
     - both
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
     - ``signoff run``
     - needs a routed database
   * - SDC, each mode
     - both
     - ``constraints/LEVEL.MODE.sdc`` with ``constraints/LEVEL.tcl``
     - committed
     - complete

The partition's Liberty views are written in one session a corner, from a copy of the functional SDC without
``set_driving_cell``, because the timing model would otherwise count the clock port's driving cell into every
arc. The SDC files give times in ps and loads in fF. They source the sign-off installation's ``sdc.tcl`` for
``at_mean_arrival``, which sets each port delay against the mean clock arrival at the registers. A tool without it
must give the same delays with ``-clock core_clk`` (or ``apb_clk``) before the clock tree is built.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.0 GHz, 100 MHz in scan shift
     - insertion at most 600 ps from the pin to every flop and SRAM clock pin in every mode (560 ps planned at
       SS), skew within 100 ps
   * - ``apb_clk``
     - 100 MHz
     - asynchronous to ``core_clk``

The chip's clock tree should reach the block's ``core_clk`` pin early by the block's insertion, as it does for the
transmit blocks beside it, so that the block's registers are clocked with the chip's. The port budgets in the
implementation document, section Timing budgets, count from the mean clock arrival at the block's registers, not
from the pin. Input budgets assume a BUFx4_ASAP7_75t_R driver and output budgets a 4 fF load. The block
contains no clock multiplexer, and the test clock must be applied at ``core_clk`` and ``apb_clk`` themselves.

Resets
------

Both resets are active low and asynchronous to both clocks. Each is taken through a three-flop synchronizer of its
own domain, and the flops behind it have synchronous resets. The clock of each domain must therefore run while
its reset is held. ``core_rst_n`` reaches the partitions through a further two-stage pipeline. The resets may be
asserted at any time, alone or together, and released in any order.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles

Each reset clears its own domain only. What the other side of the block shows is summarized below. The full rules
are in the Palawan-THP specification, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at
     - ``core_rst_n`` alone
     - ``apb_rst_n`` alone
   * - ``tone_in_ready``, ``tone_out_valid``, ``peak_ready``
     - 0 while in reset. Tones in flight, stored reserved-tone vectors, steps and MBIST state are lost
     - ``tone_in_ready`` falls because CTRL.ENABLE is cleared. Accepted tones and replays already sent still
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

``test_mode`` and ``scan_en`` are 0 in functional use. MBIST is selected internally by the MBIST command and needs
no pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_clk``
     - SDC
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
     - ``constraints/palawan_thp.func.sdc``
   * - ``mbist``
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
     - ``constraints/palawan_thp.mbist.sdc``
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz
     - ``constraints/palawan_thp.shift.sdc``

``test_mode`` at 1 opens all clock gates. The constraints define no capture mode, and a capture cycle with
``scan_en`` at 0 is not timed.

Scan chains
-----------

The block has 52 chains on ``scan_in[51:0]`` and ``scan_out[51:0]``, none planned over 1,200 flops. Chains never
mix clock domains, and chain 3 shifts on ``apb_clk``. Both clocks therefore run in shift. Each scan flop (SDFHx1)
passes its inverted output to the next one. A bit shifted in is loaded into the k-th flop of its chain inverted
k - 1 times, and leaves ``scan_out`` inverted once for every flop of the chain.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 32

   * - Chain
     - Contents
     - Clock
     - Length
   * - 0, 1, 2
     - core flops of the top
     - ``core_clk``
     - about 1,106 each, planned from synthesis
   * - 3
     - APB flops of the top
     - ``apb_clk``
     - about 894, planned from synthesis
   * - 4 + 6p + c
     - chain c of partition p (p = 0 to 7, c = 0 to 5)
     - ``core_clk``
     - 895 or 896, measured (``build/flow/thp_partition/scan_chains.txt``)

At 100 MHz the longest chain loads in about 11.1 us. The chains of the top are not yet stitched, and the order of
the flops in each chain is listed in the level's ``build/flow/LEVEL/scan_chains.txt`` once it is.

Memory BIST
-----------

One MBIST command tests all 64 SRAMs at once with March C- on a solid and a checkerboard background. It takes at
most 6,000 ``core_clk`` cycles from its arrival in the core domain, and 5,270 were measured on the RTL
(``build/tb/top/mbist.log``). The test destroys the memory contents and leaves the checkerboard background in every
word.

#. Write CTRL.ENABLE = 0 and poll STATUS until ENABLED and BUSY are 0. The core refuses an MBIST command while
   ENABLED, and STATUS.ERROR then reads 1.
#. Write CMD with OP = 3.
#. Poll STATUS until BUSY is 0, and check that ERROR is 0.
#. Read MBIST0 (0x030) and MBIST1 (0x034). Bit 8p + m of the 64-bit value is 1 when macro m of partition p failed,
   with macros 0 to 5 for u_coef0 to u_coef5, 6 for u_load0 and 7 for u_load1.
#. Write the memories again before enabling the block.

APB programming
---------------

The APB slave has no wait states, and a transfer takes two ``apb_clk`` cycles. Memory, MBIST and status
commands are posted. A write to CMD returns at once and sets STATUS.BUSY, and the host polls STATUS until BUSY is 0
before it reads ERROR and the response registers or writes the next command. A CMD write while BUSY is 1 is refused
with ``apb_pslverr``. The normal sequence after power-up is:

#. Release both resets and poll STATUS until BUSY and CLEARING are 0.
#. Run MBIST as above. The SRAMs' contents are unknown at power-up, and each word that a tone reads must be written
   by the host or by MBIST before the block is enabled.
#. Write the memories. For each word, write WDATA0 to WDATA3 (0x010 to 0x01C), then CMD with OP = 1 and the
   partition, macro and address, and poll BUSY. A partition needs 64 x 19 = 1,216 coefficient words and 512 load
   words, so the whole block needs 13,824 memory writes. WDATA registers keep their contents, and only those that
   change need to be written again. The layout of the coefficient words is given in the specification, section
   Coefficient layout.
#. Write the reserved-tone table, TABLE0 to TABLE31 at 0x100 + 4i. A write is refused with ``apb_pslverr`` while
   CTRL.ENABLE, STATUS.ENABLED or STATUS.CLEARING is 1, and when a valid entry i holds a tone outside partition
   i/4 or a tone that another valid entry holds.
#. Write CTRL.ENABLE = 1. STATUS.ENABLED rises once the core runs, and ``tone_in_ready`` follows.

To change the table, write CTRL.ENABLE = 0 and poll STATUS until ENABLED is 0. The core then has stopped taking
tones, finished those already accepted and cleared every stored reserved-tone vector. Memory writes and reads are
accepted while the block runs and take SRAM cycles that tone processing leaves free. A memory read returns the word
in RDATA0 to RDATA3 (0x020 to 0x02C). A core status command (OP = 4) returns the dropped peak report count in
RDATA0[15:0] and the core's own ENABLED state in RDATA0[16].

Power and IR drop
-----------------

The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide at a 21.6 um pitch. The block uses all
routing layers up to M9, and no chip wiring can pass over it. The specification allows a static drop of 3% of the
supply on each rail from these pins to every cell and macro, 21 mV at the typical 0.70 V. The top level is given
2.25% and each partition 0.75%, and the chip's own drop comes on top of the 3%. The block expects to be fed at the
chip's bumps on its M9 straps. Until the bump positions are agreed, the top's drop is computed with every M9 strap
as a feed point.

Each ``fakeram_256x128`` is counted at 6 mW and each ``fakeram_256x64`` at 4 mW, 352 mW for the 64 macros. The
power of the logic has not been measured.

Not yet measured
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - GDS, top-level LEF and Liberty, final netlists, SPEF
     - the flow ends at timing repair after placement and has no route or GDS stage yet
   * - clock insertion and skew
     - no clock tree built by the flow yet
   * - setup and hold at SS and FF with extracted parasitics, flat across both levels
     - not run
   * - SRAM path slack
     - measured only on the partition's placement with ideal clocks, and an estimate while the SRAMs have typical
       views alone
   * - power and IR drop
     - not run
   * - top chain lengths
     - planned from synthesis, not stitched
   * - DRC and LVS
     - not run
