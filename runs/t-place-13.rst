t-place-13: the conveyor architecture, first placement
=====================================================

The first top of the conveyor architecture (RTL of ``8a83bd2``): a conveyor register for each column in the north
strip, spine stages for columns 2 and 3, column controls in the spine, a register for each hop on credits, resets,
the BIST broadcast and the peak reports. Placement fences: one in the spine and one in the north strip for each
column, as wide as the column's partitions, the east strip for the east end and the lanes' heads, the west strip
for the distributor, the peak engine, the command bridge and the MBIST sequencer, the APB register file in the
south strip under the first column. Against the views of ``p-groute-2``, with ``make top-groute TOP_PARTITION=
PARTITION_VIEW_STAGE=8_groute THREADS=6``.

A first attempt spread the APB register file's fence over the whole south strip, and its read multiplexer took 5
ns of wire (``apb_paddr`` -> ``apb_prdata`` -5,146 ps at placement), so the fence went back under the first
column. The credit return registers' reset gates stayed in the west strip with their unit while the registers
sat at their columns (``u_part7/dist_host_credit`` -> first return register -2,003 ps); a gate in front of a
stage register now takes that register's fence.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-12`` (RTL of ``c222803``)
     - ``t-place-13``
   * - core flops after synthesis
     - 4,531
     - 3,441
   * - after placement's repair, SS
     - 
     - +1.4 ps
   * - after the tree's repair, SS (TNS); hold at SS
     - -79.8 ps (-707 ps); +7.9 ps
     - -104.0 ps (-1,233 ps); +16.4 ps
   * - core_clk registers after the tree, SS
     - 597.7 to 660.9 ps
     - 624.7 to 681.2 ps
   * - first global route, SS (TNS); hold at FF
     - -242.9 ps (-30,040 ps); -13.0 ps
     - -801.0 ps (-177,571 ps); -138.1 ps
   * - global route overflow
     - 10 (after repair)
     - 18,416 (M6 15,732), stopped in repair

The overflow lies at the west end of the spine and in the west strip, at x below 100 um: 10,081 of the report's
entries name the distributor's internal nets and 7,864 the ``dist_data`` bus. Timing-driven placement piled the
218 registers of spine stage 0 between x = 38 and 49 um, while the ``dist_data`` pins of column 0 lie between x
= 132 and 206 um and those of column 1 one pitch further east. Every bit then ran from the pile over both columns,
and the spine's west end carried the bus twice, the case of the collector review's finding C2. The run was
stopped in the global route's repair. The fix, in ``t-place-14``: after global placement each stage register
that drives partition pins is moved to the x of its bit's pin in its own column.
