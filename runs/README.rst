Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup
uncertainty and placement parasitics, ideal clocks, against 1.0 GHz. Overflow and DRC counts come with global and
detailed routing, which no run has reached yet. Every figure that involves an SRAM path rests on the fakeram
macros' typical-only Liberty and is an estimate. Cell counts include the macros and, at the top, the eight
partition instances.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 10 9 9 8 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``p-synth-1``
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,166 cells, 15,750 um2
   * - ``p-place-1``
     - partition
     - global placement
     - -21.3
     - -391.9
     - not run
     - not run
     - not run
     - 53.0% of 175.8 x 175.8 um core
   * - ``p-repair-1``
     - partition
     - timing repair
     - +26.2
     - 0
     - not run
     - not run
     - not run
     - 47,803 cells, 53.2%
   * - ``p-repair-2``
     - partition
     - timing repair
     - +12.3
     - 0
     - not run
     - not run
     - not run
     - 47,758 cells, 53.1%
   * - ``t-synth-1``
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,904 cells
   * - ``t-place-1``
     - top
     - global placement
     - -522.1
     - -31,684.7
     - not run
     - not run
     - not run
     - 38,158 cells, 813.9 x 406.6 um die
   * - ``t-repair-1``
     - top
     - timing repair
     - -267.9
     - -4,096.8
     - not run
     - not run
     - not run
     - 38,921 cells, SLVT 4.5%

Records of the runs that decided something are in this folder, one file each.
