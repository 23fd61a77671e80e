t-place-16: a second follow pass in the top placement (rejected)
===============================================================

``t-place-15`` with two changes, to global route (``make top-groute TOP_PARTITION= THREADS=6`` in a build of its
own, views of ``p-route-4``):

- in ``flow/palawan_thp/place.tcl``, a second pass of the rule that puts a gate in front of a stage register
  into that register's fence: any gate whose loads are stage registers or gates in a spine or north fence
  followed them. It was meant for the inverter ahead of the credit return's reset gate, which stayed in the west
  strip (``t-place-15``, -18.1 ps);
- the clock-wide 1 ns crossing bounds narrowed to the four synchronizers' first flops
  (``constraints/palawan_thp.tcl``). The held table, payload and answers keep their own bounds, and on the
  synthesized netlist the clock-wide bounds governed exactly those four flops (``make check-exceptions``).

.. code-block:: text

   gates that follow their stage registers, pass 0: 243
   gates that follow their stage registers, pass 1: 210
   routed slow: setup wns -267.9 tns -1978.3, hold wns -11.6 tns -22.1
   repaired slow: setup wns -91.7 tns -1036.9, hold wns -2.0 tns -3.6

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-15``
     - ``t-place-16``
   * - after the tree's repair, SS (TNS)
     - -19.2 ps (-47 ps)
     - -10.6 ps (-12 ps)
   * - after the global route's repair, SS (TNS)
     - -43.8 ps (-390 ps)
     - -91.7 ps (-1,037 ps)
   * - global route overflow
     - 169
     - 2,845

The second pass took 210 gates, most of them the distributor's data multiplexer, into spine stage 0's fence,
and the spine overflowed. The worst paths after the repair are ``host_valid`` and ``s3_round_step`` into
``spine_data`` (-91.7 ps, -74.6 ps), the first column's ``coll_data`` into the conveyor (-86.9 ps) and the port
``tone_out_ready`` into the output gates (-52.7 ps). The rule was narrowed to inverters and buffers whose loads
are gates of the first pass (``t-place-17``). The crossing bounds are not a cause here: no path of the failing
groups crosses between the clocks.
