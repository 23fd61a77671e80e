t-route-4: detailed route of t-place-10
=====================================

The global-routed database of ``t-place-10`` (RTL of ``4080510``, the root trunk and tap balance of ``d3d6793``)
routed with ``make THREADS=10 TOP_PARTITION= top-route`` (25 iterations, 81 min, peak 12.4 GB), then filled and
streamed with ``make THREADS=10 TOP_PARTITION= top-gds top-picture`` against the partition of ``p-eco-4``.

Route
-----

.. code-block:: text

   violations after iteration   1       4      9     17     18     25     time
   t-route-3 (14 threads)       39,738  3,726  981    593    1,227  502    3 h 56 min
   t-route-4 (10 threads)       32,115  1,423  156    85     213    45     1 h 21 min

   last iteration, t-route-4:
   Viol/Layer          M2     M3     M4     M6
   EOL                  0      1      0      0
   Metal Spacing        1      8      1      1
   Short                0     28      0      4
   eolKeepOut           0      1      0      0

Of the 45, 26 lie in the west strip between y 50 and 200 um, 15 along the south strip and 4 in the north strip.
The route converged in a third of the time of ``t-route-3``: the global route's repair added 3,532 hold buffers
against 3,277, but those of the peak engine's chains, which crowded the west strip, are gone.

Timing, extracted (the flow's report)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-route-3``
     - ``t-route-4``
   * - setup at SS (TNS)
     - -471.9 ps (-119,835 ps)
     - -230.7 ps (-53,021 ps)
   * - setup at FF
     - -94.4 ps
     - -58.4 ps
   * - hold at SS and FF (TNS at FF)
     - -23.0 ps, -34.3 ps (-2,038 ps)
     - -1.9 ps, -17.5 ps (-139 ps)
   * - failing endpoints at SS
     - 1,994
     - 1,208
   * - cells, SLVT share
     - 57,110, 4.9%
     - 54,086, 5.2%

Failing endpoints at SS by group:

.. code-block:: text

   endpoints   WNS      TNS       group
     208    -230.7   -17,212   u_coll/g_strip[].g_pair[].response_q[]
     534     -67.6   -16,311   u_coll/g_entry[].entry_q[]
     239    -104.6    -7,781   u_coll/g_strip[].merge_q[]
      32    -120.5    -2,693   u_peak/pending[]
     142    -136.7    -5,078   u_part3, u_part7 (distributor's spine register to the east partitions)
      14    -216.5    -1,636   east_peak_data[]
       6    -123.9      -648   u_coll/g_strip[].ready_strip[], last_grant[]

The peak engine no longer leads: its phase registers' misses (-193.0 ps in ``t-route-3``) are down to four
endpoints. What is left is the collector's wiring across the strips and the two port registers at the wrong end
of their wires.

Sign-off
--------

``signoff run -j 8 --record signoff/palawan_thp.toml`` on this route (1 h 47 min, beside the detailed route of
``t-route-5``) ends ``SIGNOFF FAIL`` with 20 checks passed:

.. code-block:: text

                 t-route-3                                   t-route-4
   slack         setup -471.9 ps SS (1,985 endpoints)        setup -230.7 ps SS (1,200 endpoints, TNS -52.9 ns)
                 hold -34.3 ps FF (122 endpoints)            hold -17.5 ps FF (16), -7.5 ps SS (1)
                 output setup -22.5 ps                       output setup -21.9 ps (tone_out_data)
   electrical    slew at 860 pins, up to 1.537 ns            slew at 584 pins, up to 0.661 ns (u_coll repeaters)
   clocks        port skew 202.2 ps, 279 of 966 registers    port skew 57.1 ps, 1 of 966 (east_peak_data[6])
   ir            VDD 2.63% (fails)                           VDD 2.63% (fails), at clkload271 (34.4, 21.3 um)
   lvs           5 shorts                                    2 shorts (south strip, x 274 um)
   routing       489 router violations                       45 (plus the 26 shorts they make)
   drc           66 markers                                  2 markers (M6.AUX.3 at u_part4's west edge)
   macros        the abstract's M6 obstruction               the same

The worst setup path is ``u_part3/coll_resp`` -> its pair's response register, which the RTL of ``c222803``
replaces by a register per partition (``t-place-11``). The IR drop sits at the clock tree's dummy loads beside
the APB register file in the south-west corner, and did not move with the new tree.

The project's own checks on this route and ``p-eco-4`` (``make -k -j2 checks CHECK_THREADS=3``):

.. code-block:: text

   check-clock   core_clk insertion 687.2 ps SS (fails, t-route-1 885.4), 462.3 ps FF (passes, t-route-1 682.3)
                 skew across both levels 201.8 ps SS, 120.5 ps FF (fail; t-route-1 402.4 and 348.1), from the
                 partitions' SRAM clock pins (485 ps) to the collector's valid flags
                 apb_clk skew 142.4 ps SS, 112.5 ps FF (fail; this tree has no apb_clk trunk)
   check-slvt    top 5.2%, partition 0.3%
   check-flat    setup -230.0 ps SS (TNS -64,749 ps), -59.6 ps FF in func and mbist; hold -23.7 ps SS, -17.5 ps FF;
                 shift setup +337.2 ps SS, +652.1 ps FF, hold -23.7 ps SS, -17.5 ps FF; 319 clock gates pass
   check-ir      VDD 3.611% across both levels (partition 0.980% + top 2.631%), fails; VSS 1.903%
   check-scan    shift passes through the partition's 6 chains and the top's 52
   reset-x       no control output of either level unknown after reset
   sram-slack    every SRAM path of the partition +123.1 ps or more (estimate)

``make check-floorplan-top`` on the placement of this route fails on the scan chains: the three core chains hold
1,334, 1,334 and 1,335 flops against 1,200, since the RTL after the freeze has 4,003 core flops (about 3,300
planned, review finding R5). The check is not part of ``make checks`` and had not been run on the top since
``t-route-1``.
