t-place-20: the north row's channels closed to M3 and M5, at global route
=========================================================================

``t-place-19`` with the global route's change that ``t-route-8`` called for: M3 and M5 are blocked in the three
channels between the north row's partitions, except within 2 um of a cell there other than a tap, so that the
partitions' output links cross the north row on M7 (``close_channels`` in ``flow/palawan_thp/legalize.tcl``,
called by the global route before each routing pass and by the ECO after its placement). The channels hold 1,318
tap cells each and three clock buffers in all. ``make top-groute TOP_PARTITION= THREADS=6``; the change to
``legalize.tcl`` made the repair and tree stages run again, and the tree came out as in ``t-place-19``.

A first try used the router's region adjustment on M3 and M5 in the channels
(``set_global_routing_region_adjustment``, 0.8). The router then reported M3 and M5 with 6.5 and 16.4 times
their original resources (reductions of -550% and -1,537%), and the try was stopped. A hard placement blockage
over the channels fails the placement check on the taps inside them (DPL-0004, 3,936 cells), so only the routing
layers are blocked.

.. code-block:: text

   channels closed on M3 and M5: 3, 3 cells left open
   routed slow: setup wns -32.7 tns -568.6, hold wns 2.6 tns 0.0
   repaired slow: setup wns -12.1 tns -71.8, hold wns 33.6 tns 0.0
   repaired fast: setup wns 180.8 tns 0.0, hold wns 5.7 tns 0.0

.. list-table::
   :header-rows: 1

   * - Global route demand
     - ``t-place-19``
     - ``t-place-20``
   * - M3
     - 313,223
     - 290,573
   * - M5
     - 166,279
     - 144,316
   * - M7
     - 622,916
     - 666,696
   * - overflow
     - 0
     - 0
   * - setup after the repair, SS (TNS)
     - -9.9 ps (-66 ps)
     - -12.1 ps (-72 ps)

About 44,000 um of wire moved from M3 and M5 to M7. The global route's estimate of setup hardly changes. In
``t-route-8`` that estimate was at least 130 ps kinder to the channel routes than the routed extraction, so the
detailed route (``t-route-9``) decides.
