p-synth-1: partition synthesis and the MAC count
================================================

The partition was synthesized by ORFS at the SS corner with ``SYNTH_ARGS = -noabc``, an empty adder map,
LVT and RVT cells and hierarchical synthesis (``make partition-synth``, report ``build/flow/thp_partition/1_synth.stat``).

.. code-block:: text

       47166 1.57E+04 cells
   Chip area for top module '\thp_partition': 15749.501800

With three MACs the partition holds 47,166 cells against the plan's 26,000, under the specification's ceiling of
52,000. The precoder alone maps to about 19,900 cells with three MACs and about 25,500 with four (a separate
Yosys run of ``thp_precoder`` with ``MACS = 4``), so a fourth MAC would take the partition near 53,000 cells, over
the ceiling. Three MACs are therefore kept. The storage order of the coefficients is the same for both counts,
so the published layout does not depend on the choice.

The default generic ABC pass inside ``synth`` turned the accumulate adder into a ripple chain (logic depth 38
against 14 on a test module, -312 ps before placement on the whole datapath), which is why ``-noabc`` is set.
