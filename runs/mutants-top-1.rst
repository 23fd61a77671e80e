mutants-top-1: the top's mutant baseline
========================================

``signoff run signoff/palawan_thp.toml --only lock,design,bench,mutants`` first failed before any mutant was
drawn:

.. code-block:: text

   error run: with no mutant on, run test=workload of palawan_thp_tb does not pass on the RTL as Yosys reads it

In the host run, WDATA1 to WDATA3 read back as zero. The register file wrote the 128-bit word with an indexed
part-select (``wdata[32*word[1:0] +: 32] <= pwdata``), which Verilator ran as intended on the source but which
lost words 1 to 3 in the RTL as Yosys reads it. The write was split into four decoded writes, after which the
baseline passed every run.

The second run then drew its mutants:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 849 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         fail control: 65 % (at least 70), 13 of 20 caught

Seven of the twelve survivors lie in the BIST collars and multiplexers of single partition copies
(``thp_sram_256x128`` lines 17, 18, 27 and 61), two in the peak engine's step look-ahead, and the others in the
collector's round-robin pick, a partition's credit count and a host command flop. A rerun of survivor 98 (BIST
write decode inverted in ``u_part2.u_coef2``) with the ``mbist`` run passed, so the top's MBIST run misses this
fault. Its cause has not been traced yet. Better tests are needed: a planted memory fault per partition, a check
of every macro's final contents after MBIST, and collector fairness under long stalls. The item stays open.
