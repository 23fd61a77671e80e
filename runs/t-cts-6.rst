t-cts-6: trunk balanced by construction on the placement of t-route-4
=====================================================================

The clock tree of ``db9a6da`` built on ``6_repair`` of ``t-route-4`` (``t-place-10``) and routed globally with
``make THREADS=6 TOP_PARTITION= -o top-repair top-groute`` (tree 727 s, 2.1 GB; global route 460 s, 4.1 GB). The
core_clk pin stays where ``t-place-10`` put it, 46 um west of the centre channel, since the floorplan's move of
the pin under the channel only takes effect on the next floorplan.

Cause
-----

The tree of ``t-route-4`` fed the partition pins from a trunk that also carried 33 taps, and brought every tap to
the latest one with chains of BUFx2 pads (470 cells). Its partition pins arrived at 288 ps at SS, 28 ps over
the 260 ps budget, and every top register about 590 ps.

Change
------

A root buffer at the clock pin drives a run to a hub at the centre of the spine, and from the hub an H along the
spine reaches the four column centres, where one buffer drives the pins of the column's two partitions. Every pin
sits behind the same six BUFx12f buffers and the same wire. In trials on this placement with placement estimates,
BUFx12f every 130 um reached the pins at 270 ps, against 278 to 311 ps for BUFx16f and BUFx24 every 70 to 160 um.

The top's taps hang on one more buffer at each node of that tree. Each tap takes the column end nearest to it, or
a shallower node if its registers would come later than the target, the partitions' pin arrival plus 300 ps.
Taps of one node share a run of delay buffers, and what each still lacks is added at the start of its own feed.
apb_clk gets a root at its pin, a run towards its farthest tap and the same balance to its latest tap. Non-leaf
clock nets route on M6 and M7.

.. code-block:: text

   core_clk trunk: hub at 408.6 204.1 um, 4 columns
   partition clock pins: 272.0 to 273.6 ps
   core_clk taps: 358.7 to 594.5 ps before, 556.0 to 581.5 ps after, target 572.8 ps
   apb_clk taps: 113.5 to 307.9 ps before, 302.4 to 317.4 ps after, target 307.9 ps
   trunk buffers: 11 to the partition pins, 7 in the tap network, 29 on apb_clk, 113 shared by a node's taps and
     145 in the taps' own feeds

Results
-------

``make check-clock CLOCK_DB=...`` on the global-routed database, with the parasitics of the global route written
by ``estimate_parasitics -global_routing -spef_file`` and passed as ``CHECK_SPEF`` (the check alone would estimate
them from placement). Partition pins and register means are the late arrivals at SS in the same parasitics.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``t-route-4``
     - ``t-cts-6``
   * - partition clock pins, SS
     - 308.7 to 325.6 ps
     - 256.5 to 265.8 ps
   * - core_clk insertion, SS / FF
     - 685.3 / 464.5 ps (fails)
     - 599.3 / 424.4 ps
   * - core_clk skew of the top's registers, SS / FF
     - 91.4 / 84.7 ps
     - 106.6 / 82.2 ps (SS fails)
   * - top registers, SS (late), mean
     - 638.2 to 731.1 ps, 662.5 ps
     - 535.8 to 652.9 ps, 572.8 ps
   * - apb_clk insertion, SS
     - 371.4 ps
     - 325.0 ps
   * - apb_clk skew, SS / FF
     - 179.0 / 145.5 ps (fail)
     - 58.0 / 36.0 ps
   * - clock buffers (BUFx16f, BUFx12f, BUFx2)
     - 863, 5, 470
     - 834, 97, 186
   * - setup at SS after the global-route stage's repair (WNS, TNS)
     - -182.7 ps, -25,600 ps
     - -233.2 ps, -59,895 ps
   * - hold at FF after that repair
     - -15.3 ps
     - -4.2 ps

The same check across both levels (``make check-clock`` with the top's netlist and these parasitics, and the
partition of ``p-eco-4`` with its own extraction) gives 611.3 ps of insertion at SS at ``east_peak_data[6]`` and
166.6 ps of skew from the partitions' SRAM clock pins (444.8 ps). The partition spreads its own sinks over about
160 ps behind its pin (194 to 352 ps in its timing view), so no top tree brings the skew across both levels within
100 ps; the top can only keep its registers inside that range.

The latest register at SS is ``east_peak_data[6]``, which stands at the west end of its wire far from its leaf
driver (182 ps clock slew in ``t-route-4``). The ECO stage gives such registers a buffer of their own
(``t-eco-4``). Without it the top's registers span 535.8 to 619.6 ps in late arrival at SS; the check was not
run that way.

Setup after the global-route stage is worse by 50 ps on the same path as before, ``u_coll/g_strip[0].valid_q``
to ``ready_strip``, which crosses the die in one cycle in this RTL and is removed by the conveyor; after the tree
it was -313.9 ps against -271.9 ps. The tree shifts its launch and capture by different amounts; this was not
pursued.

Not checked: the detailed route and extraction of this tree, and ``make check-clock`` on the tree stage itself
in a comparable form. Run on ``7_cts`` with the check's own estimate (the platform's 51 ohm/um for clock wires,
where the flow uses M5's 19 ohm/um), it reads 830.3 ps against 724.9 ps for ``t-route-4``, since the new trunk
has fewer and longer segments.
