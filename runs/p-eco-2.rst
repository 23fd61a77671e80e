p-eco-2: cause of the ECO's connectivity breaks
===============================================

``flow/eco.tcl`` is the ECO of ``p-eco-1`` (68 cells new or resized, 133 nets rerouted) with two changes. It is
not part of the flow yet.

The 8,324 connectivity breaks of ``p-eco-1`` came from the extraction at the start of that script.
``extract_parasitics`` rewrites the wires of every net and drops the router's patch shapes. DEFs written before
and after a bare extraction of ``9_droute`` show it:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``9_droute``
     - after ``extract_parasitics``
   * - patch rectangles in NETS
     - 88,592
     - 0
   * - vias
     - 606,440
     - 606,440

The router then found 918,735 violations at 30% of its first iteration, against 87 for the untouched database
with six nets rerouted. Locked cells did not move, and an incremental global route with legalization left the
NETS section byte for byte equal. The ECO now reads the SPEF that the report of ``9_droute`` writes instead of
extracting. It also keeps guides only on the rerouted nets, since the guides saved in ``9_droute``
(``-save_guide_updates``) are not the ones that its wires follow: with every guide kept the router reassigned the
tracks of every net.

Three routes of the new script were taken (6 threads, up to 21.7 GB). Each stopped on DRT-1231, a pin without an
access point, on scan flops of ``u_precoder/mac[0].u_mac`` whose nets had kept their wires
(``sum_q[0]$_DFF_P_/SE``, then ``sum_q[62]$_DFF_P_/SI``). The script then destroys that net's wires and routes
again, which starts the route over: the second attempt reached 1,341 violations after iteration 0 and 557 after
iteration 1 (about 30 minutes each) before the next DRT-1231, and the third was stopped in its second iteration.
No database was written. The estimates of the edits stand as in ``p-eco-1`` (setup +16.0 ps, hold +5.1 ps), and
the partition's misses stand as in ``p-route-1``. The next try reroutes the scan nets around those flops ahead of
the first attempt, so that no restart is needed.
