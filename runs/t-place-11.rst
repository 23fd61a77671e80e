t-place-11: the collector's estimate in each strip, responses per partition, copies of the read select
====================================================================================================

The top from synthesis through global routing on new collector RTL and placement fences, with the tree of
``t-place-10`` and the same on ``apb_clk``, with ``make THREADS=4 TOP_PARTITION= top-groute`` against the views
of ``p-eco-4``.

Changes
-------

The groups that failed after the tree of ``t-place-10`` (placement parasitics) and in its global route:

.. code-block:: text

   endpoints   WNS      group                                        change
     711    -160.5   u_coll/g_entry[].entry_q[]   (from valid_q)   each strip's valid flag fenced by the queue
     130    -182.7   u_coll/g_strip[].g_pair[].response_q[]        a response register per partition, gated by
                     (global route; u_part3's response flag          its response flag, with the and-or after it
                     reaching 128 and-or gates along the strip)
       8    -271.9   u_coll/g_strip[].ready_strip[]                the grant estimate in each strip
                     (valid_q -> estimate by the queue -> strip)    (thp_grant_estimate)
      64    -101.4   tone_out_data  (read_select driving 711 gates) four copies of the read select
      13    -193.6   east_peak_data[]  (placed at the west end)     fenced in the east strip by the peak pins

``apb_clk`` gets taps, a trunk from its port through the south-west corner and padded taps as ``core_clk`` has
(``t-route-1``: its registers from 225 to 426 ps at SS). The RTL changes are listed with their reasons in the
specification's RTL freeze section. The top bench passes every run with unchanged figures (221.7 Mtone/s,
latency 43, MBIST 5,270 cycles); ``signoff run --only design,bench,mutants,coverage`` on it passes, with the same
seven surviving mutants.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-10``
     - ``t-place-11``
   * - registers after placement, ideal clocks
     - +132.8 ps
     - +182.0 ps
   * - after the tree's repair, SS (TNS)
     - -271.9 ps (-99,102 ps)
     - -352.4 ps (-4,100 ps)
   * - failing endpoints after the tree, SS
     - 1,034
     - 37
   * - apb_clk registers after the tree, SS
     - 193.6 to 344.0 ps
     - 351.8 to 384.5 ps
   * - first global route, SS (TNS)
     - -221.6 ps (-20,913 ps)
     - -305.3 ps (-23,118 ps)
   * - after the global route's repair, SS (TNS); hold at FF
     - -182.7 ps (-25,600 ps); -15.3 ps
     - -195.8 ps (-6,826 ps); -26.1 ps
   * - cells after the tree, SLVT share
     - 50,481, 5.2%
     - 54,972, 5.5%

The entries, responses, output and peak registers pass after the tree. All 37 failing endpoints are the grant
loop: ``g_strip[0].valid_q`` (east strip) -> the estimate -> ``last_grant`` (-352.4 ps), with 150 ps and 226 ps
of repeated wire on the way, since the placer left the estimate and the grant registers apart along the north
strip.
