t-place-14: spine stage registers beside their pins
==================================================

``t-place-13`` with one change to the placement (``flow/palawan_thp/place.tcl``): after the timing-driven
global placement, each spine register that drives partition pins, with the inverter or buffer between its QN and
the pins, is moved to the x of its bit's pin in its own column, and legalization follows in repair. Stage 0's
registers then span x = 120 to 210 um, under column 0's ``dist_data`` pins, where ``t-place-13`` had them between
38 and 49 um. 664 registers were moved. RTL of ``8a7608d``, against the views of ``p-groute-2``, with ``make
top-groute TOP_PARTITION= PARTITION_VIEW_STAGE=8_groute THREADS=6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-12`` (RTL of ``c222803``)
     - ``t-place-13``
     - ``t-place-14``
   * - after placement's repair, SS
     - 
     - +1.4 ps
     - -7.7 ps
   * - after the tree's repair, SS (TNS); hold at SS
     - -79.8 ps (-707 ps); +7.9 ps
     - -104.0 ps (-1,233 ps); +16.4 ps
     - -94.2 ps (-7,453 ps); +17.2 ps
   * - first global route, SS (TNS); hold at FF
     - -242.9 ps (-30,040 ps); -13.0 ps
     - -801.0 ps (-177,571 ps); -138.1 ps
     - -123.1 ps (-8,716 ps); -14.2 ps
   * - global route overflow
     - 0
     - 18,416
     - 12
   * - after the global route's repair, SS (TNS); hold at FF
     - -118.7 ps (-3,907 ps); -0.6 ps
     - stopped
     - -64.6 ps (-503 ps); -17.7 ps

No collector or spine path between columns is left among the failing endpoints after the global route's repair.
What is left is at the block's ports and in the west strip: ``tone_in_data`` to the distributor's
``tone_in_ready`` register and to the spine's parity bit (-84.4 ps and -72.8 ps, 400 ps of input delay in front
of the reserved-tone and symbol checks), ``tone_out_ready`` to the output register's clock gates (-67.0 ps), the
peak engine's round step into spine stage 0 (-31.1 ps, seven endpoints), the symbol-start flag of stage 0 to
column 1's ``dist_valid`` (-34.3 ps) and the peak engine's quadrant register (-28.8 ps). The clock tree is still
the strip trunk with padded taps (core_clk registers 624.7 to 681.2 ps at SS in ``t-place-13``). The database
has not been routed in detail.

``make check-floorplan-top`` on its placement: 9 checks pass, the chains hold 1,147, 1,147, 1,147 and 894 flops.
