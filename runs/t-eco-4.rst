t-eco-4: ECO on t-route-4 in two sessions, margins of t-eco-2
=============================================================

The stage of ``t-eco-3`` (two sessions, DRT-1231 caught and routed again) with the margins of ``t-eco-2``, 10% for
slew and capacitance and 5 ps for hold, run with ``make THREADS=6 TOP_PARTITION= -o top-route top-eco``.

.. code-block:: text

   eco: 5 clock buffers
   eco: 636 new or resized cells
   eco: 1201 nets rerouted
   build/flow/palawan_thp/9_eco_repair: 382 s, peak 4.4 GB
   build/flow/palawan_thp/9_eco: 3597 s, peak 22.9 GB

The repairs and the route repeated those of ``t-eco-2`` exactly, iteration by iteration (16,322 violations after
the first, 14 after the last), and the extracted figures are the same. DRT-1231 did not occur.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - ``t-route-4``
     - ``t-eco-4``
   * - pins over the slew limit, SS / FF
     - 584 / 200
     - 18 / 22
   * - setup at SS (WNS, TNS)
     - -230.7 ps, -53,021 ps
     - -232.0 ps, -40,221 ps
   * - setup at FF (WNS)
     - -58.4 ps
     - -83.1 ps
   * - hold at SS, FF (WNS)
     - -1.9 ps, -17.5 ps
     - +5.3 ps, -1.7 ps
   * - router violations
     - 45
     - 14 (11 M6 shorts at ``u_part4``'s west edge, 3 spacing)
   * - run time, 6 threads
     - 81 min for the route at 10 threads
     - 6 min repairs, 52 min route, 8 min extraction and report

Memory
------

Splitting the sessions did not keep the router under 20 GB. Its memory held at about 8 GB through iteration 10,
with a peak of 17.0 GB inside iteration 7, and rose to 22.7 GB in iteration 11, where it stayed:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:25:23, elapsed time = 00:04:30, memory = 22662.73 (MB), peak = 23433.37 (MB)

The stalled route of ``t-eco-3`` never reached that state and peaked at 11.6 GB; the full route of
``t-route-4`` peaked at 12.7 GB at 10 threads. The cause inside the router was not found, since its source is not
installed, and no setting was tried that bounds it.

Not done
--------

The 18 slew pins at SS are repeaters on the collector's and the peak engine's long wires whose new route is
longer than the repair assumed, and one hold endpoint at FF is 1.7 ps short; a second round on this route's
parasitics would take another route of about an hour. ``top-final`` still reads ``9_droute``, so ``make top`` does
not yet run the ECO stage. No sign-off run was made on the result.
