mutants-top-2: the top's mutants after the MBIST result fix and four new runs
==============================================================================

``signoff run CONFIG --only lock,design,bench,mutants -j 3`` was run at the top with four new bench runs, on a
configuration that differs from ``signoff/palawan_thp.toml`` only in naming ``tb/models/fakeram_256x128.v`` and
``tb/models/fakeram_256x64.v`` as the models of the two fakeram macros. Both bars are met:

.. code-block:: text

   all | pass | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control | pass | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   pending/* | fail | nothing fails under the pending row palawan_thp:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
   * - ``mutants-top-1``
     - 25 of 30
     - 13 of 20
   * - ``mutants-top-2``
     - 28 of 30
     - 17 of 20

Cause
-----

Survivor 98 of the first run (BIST write decode inverted in ``u_part2.u_coef2``) turns every BIST write into no
access and every BIST read into a read that also writes, so the first read of the march returns the power-up
contents. A copy of the mutated design with a probe in the SRAM model showed the collar's fail flag set from the
first element of the march to its end, while MBIST0 still read zero. A stuck bit planted in partition 1 or 2 was
not reported either, on the RTL as Yosys reads it with no mutant on, whereas partition 0 was. The sequencer alone,
read by Yosys and given responses 0x11 to 0x88 for partitions 0 to 7, gave a result of ``0000000000000011``
against ``8877665544332211`` in the source: the indexed part-select ``result[8*read_part +: 8]`` kept the byte of
partition 0 alone. Every MBIST failure outside partition 0 was therefore lost, which is why the collar mutants of
``u_part2``, ``u_part5`` and ``u_part6`` survived. The RTL now writes one byte per partition under a decoded
enable, and the same test gives ``8877665544332211``.

Fix
---

Four runs were added to the top bench:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Checks
   * - ``mbist_fault`` (twice)
     - A stuck bit planted through the SRAM model (``+fault_part``, ``+fault_macro``, ``+fault_addr``,
       ``+fault_bit``, ``+fault_value``), in ``u_part6.u_coef5`` and in ``u_part3.u_load1``. MBIST0 and MBIST1
       must report exactly that macro as failing and all others passing.
   * - ``overlap``
     - Three peak rounds of one full symbol while the next streams at full rate. Every tone must leave after
       exactly 43 cycles (tone 0 after 44), so steps and replays never delay a tone.
   * - ``hold``
     - Twelve tones of one partition alone against a stalled output, for each partition in turn. Once the
       collector and the partition's output buffer are full, ``tone_in_ready`` must stay low for 100 cycles, and
       every vector must arrive after the stall.

They catch the collar mutants (``mbist_fault``), the step look-ahead and a Booth digit of ``u_part1``
(``overlap``), and the output space count of ``u_part3`` (``hold``). The bench's twelve runs take 18.2 s
together.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Number
     - Change
     - Why no run catches it
   * - 12
     - collector's round-robin index, bit 1 stuck at 1
     - The pick itself is unchanged. Only the order in which waiting partitions are served moves, and the order
       across partitions is free.
   * - 16
     - reset value of the spine's ``bist_background``
     - The partitions read it only while ``bist_active`` is 1, and the sequencer sets it first.
   * - 94
     - a term of the step look-ahead inverted
     - The look-ahead errs towards a step more often, which lowers ``tone_in_ready`` in a few more cycles and
       changes no vector.
   * - 102
     - host command flop of ``u_part3``
     - Not traced.
   * - 105
     - BIST write forced on during BIST reads in ``u_part2.u_coef2``
     - The read writes the pattern that it expects, which is the word already stored, and returns the old word.

Open
----

The configuration in ``signoff/palawan_thp.toml`` still names no model for the fakeram macros, so the two
``mbist_fault`` runs fail there (``no fault planted``) and ``bench`` fails at the top until the two ``model``
lines are added. The RTL of the top was being changed in the working tree during the run. Gate-level runs of
``mbist_fault`` were not tried.

On the RTL of commit ``8ca364c``, after the last top-level changes, the same run with the configuration as
committed gave 27 of 30 (90%) and 16 of 20 control mutants (80%), both above their bars. The mutants are drawn
from the RTL, so the set differs from the one above.
