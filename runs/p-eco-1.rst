p-eco-1: first ECO on the routed partition
==========================================

A scripted ECO stage on ``9_droute`` of ``p-route-1``: extraction, ``repair_design`` with ``bist_active`` and the
test ports free under the mbist SDC, buffers on 18 clock pins above the slew limit, a buffer on the early branch
under ``u_output/u_head``'s clock gate, setup repair at SS (15 ps margin) and hold repair at FF (5 ps margin),
legalization with the unchanged cells locked, and an incremental global and detailed route. 68 cells were new or
resized and 133 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``9_droute``, extracted
     - after the edits (extracted, changed nets estimated)
   * - setup WNS / TNS at SS
     - -65.6 / -448.8 ps
     - +16.0 / 0 ps
   * - hold WNS at FF
     - -5.2 ps
     - +5.1 ps
   * - slew violations at SS
     - 13 nets (106 pins)
     - 0

The detailed route did not finish. Its first iteration reported 8,324 connectivity breaks, nearly all on nets
that the ECO did not touch (``dist_data[154]``, ``u_reserve/vectors``), and then the router crashed after 1,825 s
(27 GB):

.. code-block:: text

   Error: checkConnectivity break, net dist_data[154]
   flow/openroad.sh: line 5: 21683 Segmentation fault      openroad -exit -no_init -threads "$THREADS" "$1"

``estimate_parasitics -global_routing`` on ``9_droute`` also reports missing routes to pins on untouched nets
(EST-0026), so the saved guides and the routed wires of ``9_droute`` likely disagree. That was not proved. No
database was written, and the stage is not part of the flow. The partition's misses stand as in ``p-route-1``.
The next try destroys the wires of every net that the router reports before the detailed route, or applies the
edits to ``8_groute`` and routes the partition again in full.
