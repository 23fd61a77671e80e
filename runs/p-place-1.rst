p-place-1 and p-repair-1: partition placement at 53%
====================================================

The partition was floorplanned at 53% utilization ((cells + macros) / core), which gives a die of 177.93 um
square and a core of 175.77 um. Global placement was followed by ``repair_design``, ``repair_timing`` at SS and
detailed placement (``make partition-repair``; summaries ``5_place.summary`` and ``6_repair.summary``).

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After repair
   * - WNS (ps)
     - -21.3
     - +26.2
   * - TNS (ps)
     - -391.9
     - 0
   * - register to register (ps)
     - +49.6
     - +65.6
   * - into SRAM (ps, estimate)
     - +49.6
     - +126.9
   * - out of SRAM (ps, estimate)
     - +222.0
     - +209.3
   * - cells
     - 47,668
     - 47,803
   * - utilization
     - 53.0%
     - 53.2%
   * - SLVT cells
     - 0
     - 0

An earlier run of the same stage, on the first RTL, had its worst path from the schedule's cycle counter through
the operand selection into the first multiply stage of ``u_mac0`` (about 1,010 ps of arrival). The precoder
now registers the selected operands in a select stage ahead of the two multiply stages, and the worst path is now the response select on
the ``coll_data`` outputs, which meets its 500 ps output budget with 7 ps in the run before the last RTL change.

Open: no clock tree, so all figures are for ideal clocks; hold was not repaired. The ``func`` SDC does not hold
the BIST select at 0, so the SRAM input figure is the worse of the functional and BIST paths.

``p-repair-2`` repeated the stages with scan chains that end near the scan ports and never on a possible
synchronizer stage, and with the test ports buffered before placement: WNS +12.3 ps, TNS 0, register to
register +73.1 ps, into the SRAMs +144.4 ps and out of them +233.2 ps (estimates), 47,758 cells at 53.1%.
