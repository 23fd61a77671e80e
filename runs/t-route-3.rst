t-route-3: detailed route of t-place-9
=====================================

The global-route stage of ``t-place-9`` (RTL of ``4080510``, tree of ``3deb1b0``) was routed in detail with
``make THREADS=14 TOP_PARTITION= top-route``, up to 25 iterations (``flow/palawan_thp/droute.tcl`` of
``3deb1b0``). Violations after each iteration:

.. code-block:: text

   iteration    0       1       2       3      4      5      6      7      8    9    10   11
   violations   39,738  14,306  14,108  3,726  2,377  1,720  1,473  1,244  981  931  813  719
   iteration    12   13   14   15   16   17     18   19   20   21   22   23   24
   violations   685  671  658  634  593  1,227  725  674  574  542  539  509  502

The first five iterations took 49 minutes (``t-route-2``: 32 minutes to 488 violations on ``t-place-7``). From
the tenth iteration on each took 7 to 15 minutes for a few percent; the router's change of strategy at the
eighteenth put the count back up once. The route starts from more violations than ``t-route-2`` (39,738 against
30,939), in line with the 113 overflow that the global route's second pass left over ``u_part0`` and ``u_part4``.

The stage ended after all 25 iterations with 502 violations (3 h 56 min, peak 15.5 GB); its report, in a session
of its own on the route's extraction, reads:

.. code-block:: text

   violation type     Short 317, Lef58EolKeepOut 76, Metal Spacing 60, Lef58SpacingEndOfLine 21,
                      Lef58CutSpacingTable 14, Recheck 13, Cut 1
   where              496 of 502 at x 0 to 50 um, y 50 to 200 um (the west strip beside u_part4 and u_part0)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-route-2``
     - ``t-route-3``
   * - violations after the route
     - 488 (five iterations)
     - 502 (25 iterations)
   * - setup at SS, extracted (TNS)
     - -318.2 ps (-131,704 ps)
     - -471.9 ps (-119,835 ps)
   * - setup at FF, extracted
     - -21.9 ps
     - -94.4 ps
   * - hold at SS and FF, extracted
     - -16.8 ps, -99.9 ps (TNS -7,629 ps)
     - -23.0 ps, -34.3 ps (TNS -2,038 ps)
   * - cells, SLVT share
     - 51,382, 3.9%
     - 57,110, 4.9%

The worst setup paths are now inside the west strip: the peak engine's phase registers into ``s3_quadrant``
(-471.9 ps), the distributor's input register into ``spine_data`` (-454.1 ps) and the engine's reset copy into
``drops`` (-343.0 ps), where the route's violations and the tree's tap skew (``t-place-9``) both lie. The north
row's responses from ``u_part3`` into their pair's register still miss by 333.6 ps: the register for a pair is no
nearer the far partition's pins than the row's was, so the pair register alone does not shorten that wire.
Hold at FF is 65 ps better than in ``t-route-2``.

Next
----

Twenty-five iterations did not clear the top: the last ones ran at about 14 minutes for a few violations each.
The global route's overflow over the west partitions should be gone before the detailed route starts (the
peak engine's and the distributor's repair buffers kept in the west strip), and the tree's root needs a trunk of
the flow's own to the taps (``t-place-9``).

Fill, GDS and sign-off
----------------------

The fill stage and the GDS (``make THREADS=12 TOP_PARTITION= top-gds``, 48 s) ran on this route with the
partition of ``p-eco-4``, and then ``signoff run -j 8 --record signoff/palawan_thp.toml`` (1 h 55 min, with the
tree experiments of ``t-place-10`` beside it). It ends ``SIGNOFF FAIL`` with 20 checks passed:

.. code-block:: text

   OPEN  slack       setup -471.9 ps at SS (1,985 of 11,653 endpoints), output setup -22.5 ps (tone_out_data),
                     hold -23.0 ps SS, -34.3 ps FF (122 endpoints, u_peak/corr1 -> g_phase low_q scan input)
   OPEN  electrical  slew at 860 pins at SS, worst u_dist/_4810_/A1 1.537 ns; capacitance at 11 pins
   OPEN  clocks      port register skew 202.2 ps at SS (279 of 966, u_dist/in_data at 828 ps against a mean of
                     626 ps); clock slew 188.0 ps at TT at 8 pins (east_peak_data)
   FAIL  ir          VDD drop 2.63% (at most 2.25), 18.4 mV at clkload271 (34.4, 21.3 um)
   OPEN  lvs         5 shorts (VDD to VSS to two clock nets, four signal pairs in the peak engine)
   OPEN  routing     489 router violations (shorts, cut spacing, end-of-line on M2 to M5) in the west strip
   OPEN  drc         M4.S.1 2, M4.S.2 12, M5.S.2 4, M6.AUX.3 45, V4 2, V5 1, in the same place
   OPEN  macros      the partition abstract without its M6 obstruction (as before)

Against ``t-route-1`` the shorts fall from 115 to 5 and the DRC markers from several hundred to 66, and setup
improves by 33 ps. The clock tree is that of ``t-place-9``, whose tap skew the port skew and the peak engine's
misses show; ``t-place-10`` replaces it. The IR drop rose from 2.17% to 2.63% at the clock tree's dummy loads by
the APB register file. The project's own checks were not run on this route, since ``t-route-4`` follows it on
the same RTL.
