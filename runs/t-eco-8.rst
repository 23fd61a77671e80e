t-eco-8: ECO on t-route-8
=========================

``make top-eco TOP_PARTITION= THREADS=6`` on ``t-route-8``. The repair session met setup and hold on its
estimates with 708 new or resized cells (591 buffers for slew and capacitance, 87 resized cells, 71 hold buffers,
4 clock buffers) and marked 1,426 nets to be routed again:

.. code-block:: text

   routed slow: 343 pins over their slew or capacitance limit
   repaired slow: setup wns 15.2 tns 0.0, hold wns 23.0 tns 0.0
   repaired fast: setup wns 223.0 tns 0.0, hold wns 5.0 tns 0.0
   eco: 708 new or resized cells
   eco: 1426 nets rerouted

First try: the route of the changed nets round the kept wires (``eco_route.tcl`` as it stood) went 11,540, 789,
12,507, 1,608 and 1,604 violations in its first five iterations and was stopped there, as ``t-eco-3`` had
stalled at about 1,490.

Second try: every signal wire destroyed and the whole top routed again on the saved and incremental guides (the
stage as it now stands, 84 min at 6 threads beside another route, peak 11.9 GB). The route converged like a full
one, to 58 violations after 25 iterations, but the new routes undid the repair:

.. code-block:: text

   9_eco violations by iteration   26,725  7,984  7,232  1,159  502  365  282  239  210  174  148  138  145  137
                                   129  122  120  234  88  80  70  68  65  59  58
   extracted slow: setup wns -189.7 tns -6788.1, hold wns 17.7 tns 0.0
   extracted fast: setup wns 127.0 tns 0.0, hold wns -20.5 tns -102.5
   extracted slow: 176 pins over their slew or capacitance limit

The worst paths are again the output links into the conveyor (``u_part0/coll_data[14]`` at -189.7 ps, behind a
BUFx16f that drives 84.4 fF), since this top still routes them up the north channels, and the reset bridge into
the MBIST sequencer's gate copies (-128.6 ps). A full route after a repair on the old routes' parasitics has no
reason to keep those parasitics; ``t-eco-9`` on the closed channels shows how far that holds there.
