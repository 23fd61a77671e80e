t-ir-1: VDD at the row ends beside the partitions
=================================================

Sign-off of ``t-route-4`` failed the top's static drop on VDD:

.. code-block:: text

   drop/VDD  fail  2.6307 % (at most 2.25), 18.4 mV at clkload271 (34.398, 21.33)
   drop/VSS  pass  1.2287 % (at most 2.25), 8.6 mV at u_part7 (691.173, 110.187)

Cause
-----

The 50 worst pins of the voltage map lie on two rows of the west strip at y 21.3 and 21.9 um, from x 30.7 um to
the row end at 36.1 um beside ``u_part4``. Six clock cells stand there side by side (``clkbuf_0_tap_west_1``,
``clkbuf_0_u_dist/host_clk``, ``delaybuf_176`` to ``179``, ``clkload271``). The core grid's M7 pairs repeat every
10.8 um, and the VDD strap that falls at 36.0 um lies in ``u_part4``'s halo and is left out, so the last 10.9 um of
every row of the strip hang on the M1 and M2 rails from the strap at 25.2 um. VSS keeps its strap at 35.2 um,
which is why it passes. The east strip has the same gap between the partitions and the VDD strap at 792.0 um.

Fix
---

``flow/palawan_thp/pdn.tcl`` adds one VDD strap at the inner edge of each of the two strips, centred 0.8 um outside
the partitions' halo or further out where it would meet a strap of the pairs. On the floorplan of ``t-place-10``
pdngen puts them at 34.28 and 782.47 um and the grid checks as connected.

The new grid was not routed. The trial copied the VDD strap columns at 25.2 and 792.0 um, with their via stacks,
to those two places in the sign-off layout of ``t-route-4`` and ran the sign-off command's own IR script on it
unchanged otherwise (its powers, resistances and feeds on every M9 strap), ignoring the signal wires that the
copies cross:

.. list-table::
   :header-rows: 1

   * - VDD drop, t-route-4 layout
     - worst
     - where
   * - as routed (sign-off)
     - 18.4 mV, 2.63%
     - ``clkload271``, west strip row end
   * - with the two straps (trial)
     - 7.9 mV, 1.13%
     - ``u_part3``, at the partitions' supply

With the straps the worst point moves to the partitions, whose current enters from the M7 straps over them. The
limit is 2.25%. The figure rests on the trial, not on a routed database with the new grid, and the drop across
both levels (``check-ir-split``) was not run; it adds the partition's 0.98% from ``p-eco-4``.
