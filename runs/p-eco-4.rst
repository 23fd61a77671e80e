p-eco-4: the partition's ECO with every net routed again
=========================================================

``p-eco-3`` repaired setup and hold on the routed parasitics of ``p-route-2`` but rerouted only the 93 nets whose
pins had changed or moved, between the kept wires of all others, and its detailed route stalled at about 162
spacing violations on M1 and M2 around the new cells. The router moves no wire that it did not lay in the same
run, so the wires next to the new cells boxed the rerouted nets in.

Change
------

``flow/eco.tcl``: the repairs are as before (design repair in every mode, the clock-pin slew buffers, the buffer
on ``u_output/u_second``'s gate enable, setup in ``func`` and ``mbist`` with 15 ps margin, hold with 5 ps, all
on the routed SPEF of ``p-route-2``, then legalization of the new and resized cells only). After the incremental
global route of the changed nets, every signal wire is destroyed, and each net is routed on its guides: the
unchanged nets on those of ``8_groute``, whose placement they keep, and the 93 changed nets on those of the
incremental route. ``partition-final`` now reads ``9_eco`` (``FLOW_ROUTED_STAGE``, ``flow/final.tcl``).
The stage ran at 8 threads.

Results
-------

.. code-block:: text

   repaired slow: setup wns 15.9 tns 0.0, hold wns 16.1 tns 0.0       (edits on the routed SPEF)
   repaired fast: setup wns 199.9 tns 0.0, hold wns 5.2 tns 0.0
   eco: 42 new or resized cells
   eco: 93 nets rerouted

   iteration    0       1      2      3    4   5  6  7  8
   violations   18,617  4,721  4,225  195  26  5  3  3  0

   eco: 0 nets with two or more pins have no wires
   9_eco: 4049 s, peak 23.3 GB

The route took 60 minutes, as the plain route of ``p-route-2`` did, and ended with no violation. The stage's own
report, with the parasitics of the new route extracted in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p-route-2`` (plain route)
     - ``p-eco-4``
   * - setup WNS and TNS at SS
     - -145.2 ps, -1,136.5 ps
     - -35.9 ps, -107.0 ps (7 endpoints)
   * - hold at SS and FF
     - +16.6 ps, -7.1 ps
     - +15.3 ps, +3.1 ps
   * - SRAM paths in and out (estimate)
     - +172.1 ps, +124.5 ps
     - +170.8 ps, +123.1 ps
   * - cells, utilization, SLVT
     - 56,187, 55.5%, 0.3%
     - 56,226, 55.5%, 0.3%

What is left of setup is the same host read path, ``u_arbiter/return_select[2]`` to ``u_host/u_word/q[95]``, 52
ps worse than the repair's figure: the new route changed the path's wires after the repair had sized it for the
old ones. A second round on the parasitics of this route is the next step for it; its cost is another full
detailed route, about an hour.
