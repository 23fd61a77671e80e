Palawan-THP memory BIST
=======================

Palawan-THP holds 64 SRAM macros, six ``fakeram_256x128`` coefficient macros (u_coef0 to u_coef5) and two
``fakeram_256x64`` load macros (u_load0 and u_load1) in each of its eight partitions. One MBIST sequencer at the
top tests all 64 at once. It is started by a host command over APB, runs on ``core_clk`` at 1.0 GHz, and returns
one fail flag for each macro. The test destroys the memory contents.

Structure
---------

The sequencer (``thp_mbist``) sits beside the command bridge in the top's south strip. It drives the ``bist_``
broadcast, which travels along the spine through the same register stages as the distributor's transfers and
reaches every partition's ``bist_`` pins. Each partition registers the broadcast once, and every SRAM wrapper
(``thp_sram_256x128``, ``thp_sram_256x64``) then takes it in the same cycle. The wrapper holds the BIST
multiplexers in front of the macro and a collar that compares the read word with the expected pattern and keeps a
sticky fail flag.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Partition port
     - Width
     - Meaning
   * - ``bist_active``
     - 1
     - MBIST owns the SRAM ports
   * - ``bist_op``
     - 2
     - 0 idle, 1 write the pattern, 2 read and compare, 3 clear the fail flags
   * - ``bist_addr``
     - 8
     - word address
   * - ``bist_background``
     - 1
     - 0 solid, 1 checkerboard
   * - ``bist_invert``
     - 1
     - invert the background

Bit b of the pattern at address a is (``bist_background`` and (a[0] xor b[0])) xor ``bist_invert``. The solid
background is all zeros, and the checkerboard alternates between neighbouring bits and between neighbouring
words. A compare that finds any bit of the word different sets the macro's fail flag, which only operation 3 and a
core reset clear.

March
-----

The sequencer runs March C- twice, first on the solid background and then on the checkerboard, one operation a
cycle on all 64 macros. In the table, 0 stands for the background and 1 for its inverse.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Element
     - Address order
     - Operations on each word
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

A background takes 10 operations a word, 2,560 cycles for the 256 words, and both take 5,120 cycles. The command
runs in this order:

#. The sequencer takes the SRAM ports (``bist_active`` 1) and clears every fail flag.
#. March C- on the solid background, then on the checkerboard.
#. ``bist_active`` falls, and eight cycles follow in which the last compares reach their flags.
#. A status read of each partition in turn, 0 to 7, over the host response path. Each returns the partition's
   eight flags, and the sequencer gathers them into a 64-bit result.
#. The result becomes the command's response, and the APB half copies it into MBIST0 and MBIST1.

Every macro is left holding the checkerboard background, not inverted, in every word.

The specification allows 6,000 ``core_clk`` cycles from the command's arrival in the core domain to its response.
The top testbench's ``drain`` run counts the core cycles of the march after power-up from the CMD write to the
STATUS read that shows BUSY at 0, which also includes both clock crossings of the command and the polling, and it
fails above 6,000. On the RTL of ``c222803``, whose collector precedes the one in the specification's section
"Spine, north strip and east end", the count was 5,270 cycles. On the RTL of ``60d92e1`` it is 5,330 cycles
(``build/tb/top/drain.log``).

Starting and reading a march
----------------------------

The march is a host command. The registers are those of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Address
     - Register
     - Use in MBIST
   * - 0x000
     - CTRL
     - ENABLE must be 0
   * - 0x004
     - STATUS
     - BUSY (bit 0) while the march runs, ERROR (bit 1) when the core refused it, ENABLED (bit 2) must be 0 before
       the start
   * - 0x008
     - CMD
     - OP = 3 starts the march, and the other fields are not used
   * - 0x030
     - MBIST0
     - fail flags of partitions 0 to 3
   * - 0x034
     - MBIST1
     - fail flags of partitions 4 to 7

#. Write CTRL with ENABLE 0, and poll STATUS until ENABLED and BUSY are both 0. The core then takes no tones and
   has precoded every tone that it accepted and every replay that it sent.
#. Write CMD with OP 3. STATUS.BUSY rises at once.
#. Poll STATUS until BUSY is 0. The march takes about 5.3 us, some 530 ``apb_clk`` cycles.
#. Check that STATUS.ERROR is 0. It reads 1 when the core refused the command because it was still ENABLED, and
   MBIST0 and MBIST1 then keep the flags of the last march.
#. Read MBIST0 and MBIST1.
#. Write every SRAM word that a tone will read, and only then write CTRL with ENABLE 1.

A CMD write while BUSY is 1 is refused with ``apb_pslverr`` and changes nothing, so no other command can reach the
core during a march. A core reset during a march starts it again once the reset ends, and an APB reset lets it
finish but discards its answer (see the specification, section Clocks and resets).

Fail flags
----------

Bit 8p + m of the 64-bit result is the flag of macro m of partition p, and 1 means that the macro failed. MBIST0
holds bits 31 to 0 and MBIST1 bits 63 to 32.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - m
     - Macro
     - Kind
     - Bit in MBIST0 (p = 0 to 3) or MBIST1 (p = 4 to 7)
   * - 0 to 5
     - u_coef0 to u_coef5
     - ``fakeram_256x128``
     - 8 (p mod 4) + m
   * - 6
     - u_load0
     - ``fakeram_256x64``
     - 8 (p mod 4) + 6
   * - 7
     - u_load1
     - ``fakeram_256x64``
     - 8 (p mod 4) + 7

For example, a fault in u_coef5 of partition 6 sets bit 21 of MBIST1 (0x00200000) and leaves MBIST0 at 0.

The partition's own SRAM accesses
---------------------------------

While ``bist_active`` is 1, every SRAM of a partition takes the broadcast operation, and the partition's own
accesses wait. No tone or replay reads an SRAM then, because the core refuses the march while ENABLED and reports
ENABLED 0 only after every accepted tone and every replay already sent has been precoded. Their results may still
wait in the output buffers, which read no SRAM. No host memory command is outstanding either, because the march is
the one command that the core holds. A host command that reaches a partition during a march nonetheless waits until
``bist_active`` falls, and the partition testbench's ``bist`` run drives one to show it.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it shows
   * - top ``+test=drain``
     - the march after power-up on all 64 macros with no fault gives all flags 0 within 6,000 cycles, and a word
       read afterwards from each macro holds the checkerboard. Later in the run, an MBIST command written right
       after a disable may be refused while the core is still enabled, but never after STATUS has read ENABLED 0
   * - top ``+test=mbist_fault``
     - with one stuck bit planted in a macro model by plusargs, MBIST0 and MBIST1 read exactly that macro's flag.
       ``make tb`` plants bit 93 of word 201 of u_coef5 in partition 6, stuck at 0 (``TB_TOP_FAULT`` in
       ``tb/bench.mk``), and another macro is chosen with ``make tb-top TB_TOP_TESTS=mbist_fault
       TB_TOP_FAULT="+fault_part=P +fault_macro=M ..."``. The same run plants an inversion coupling fault in every
       macro of four partitions (``+couple_parts``), expects exactly those flags, and reads every victim word back
       after the march. The bench list of ``designs/palawan_thp.json`` runs it twice, for partitions 0 to 3 and 4
       to 7, with stuck bits in partitions 6 and 3
   * - top ``+test=handshake``
     - a march cut by a core reset starts again and completes, also with the core reset at five points of the
       march and held from its start, and a march outstanding over an APB reset, at two points, finishes before
       the next command is taken
   * - partition ``+test=bist``
     - a full march leaves the checkerboard in every macro, a compare against the wrong background fails, one word
       changed between write and compare sets the flag of its own macro only, and a host command waits while the
       BIST owns the memories

The stuck bits sit in one macro a run and the coupling faults follow one pattern a macro. The SRAM models are
behavioural, and the march has not been run on a netlist with a fault model of a real SRAM.
