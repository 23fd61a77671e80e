p-eco-3: the ECO stage on the routed partition of p-route-2
============================================================

``flow/eco.tcl``, now the Makefile's stage ``partition-eco`` (``9_eco``, 6 threads), on the routed database of
``p-route-2``. ``partition-final`` still reads ``9_droute``.

The repair part did what it did in ``p-eco-1`` and ``p-eco-2``: the design repair in every mode, a buffer for the
clock pins over 63 ps of slew, a buffer on the enable of ``u_output/u_second``'s clock gate, setup repair in
``func`` and ``mbist`` with a 15 ps margin, and hold repair with 5 ps, all on the routed SPEF:

.. code-block:: text

   repaired slow: setup wns 15.9 tns 0.0, hold wns 16.1 tns 0.0
   repaired fast: setup wns 199.9 tns 0.0, hold wns 5.2 tns 0.0
   eco: 42 new or resized cells
   eco: 93 nets rerouted

The detailed route of the 93 nets (no DRT-1231 this time) did not converge:

.. code-block:: text

   iteration    0     1    2    3    4    5    6    7    8    9    10
   violations   1262  225  198  167  167  167  167  167  165  165  162

   Viol/Layer          M1     M2
   Metal Spacing       36    123
   Short                0      3

Each later iteration took about 3.5 minutes at 20 to 23 GB. The run was stopped in its eleventh iteration, and no
database was written. The violations are spacing on M1 and M2, the pin layers; their places were not read, since
the router writes its report only at the end. The next try destroys the wires of every net within a few tracks
of a new or resized cell as well, so that the router can move them.
