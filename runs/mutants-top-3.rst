mutants-top-3: the top's mutants on the RTL of commit cec269b
============================================================

``signoff run signoff/palawan_thp.toml --only lock,design,bench,mutants,coverage -j 4`` was run on the RTL of
commit ``cec269b`` (reset copies, response registers per row, the spine register's copy for the east partitions
and the reserved-tone table as a unit of its own). Lock, design, bench (16 of 16), coverage (100% of lines and
branches) and mutants pass. The mutants are drawn from the RTL, so the set differs from that of ``mutants-top-2``.

.. list-table::
   :header-rows: 1

   * - Run
     - All (bar 85%)
     - Control (bar 70%)
   * - ``mutants-top-2``
     - 28 of 30
     - 17 of 20
   * - on ``8ca364c``
     - 27 of 30
     - 16 of 20
   * - ``mutants-top-3``
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - ``mutants-top-3`` on ``171ac9a`` (the spine copy taken out)
     - 27 of 30 (90%)
     - 16 of 20 (80%)

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Number
     - Change
     - Why no run catches it
   * - 3
     - a row bit of phase 23's low carry sum in the peak engine stuck at 1
     - Not traced.
   * - 12
     - collector's round-robin index, bit 1 stuck at 1
     - As in ``mutants-top-2``: only the order in which waiting partitions are served moves.
   * - 16
     - reset value of the spine's ``bist_background``
     - As in ``mutants-top-2``: the partitions read it only while ``bist_active`` is 1.
   * - 29
     - the reset term of the spine copy's clock gate enable inverted
     - Out of reset the copy then loads every cycle. Without a transfer ``data_next`` is zero, and the
       partitions read the spine data only under a valid, so no port sees it. Not shown to be equivalent.
   * - 93
     - a term of the peak engine's line look-ahead inverted
     - Not traced.
   * - 94
     - ``start_pass`` inverted in the engine's pending update
     - Not traced.
   * - 103
     - host command flop of ``u_part3`` stuck at 0 in its clear
     - Not traced.
   * - 106
     - BIST write forced on during BIST reads in ``u_part2.u_coef2``
     - As survivor 105 of ``mutants-top-2``: the read writes the word that it expects.

On ``171ac9a`` the same run (bench 16 of 16, coverage 100%) leaves survivors 3, 12, 16, 93, 94, 103 and 106;
survivor 29 went with the spine copy. Both bars are met. Survivors 3, 93, 94 and 103 have not been traced, and no test was added for them in this
run. Gate-level mutants were not run.
