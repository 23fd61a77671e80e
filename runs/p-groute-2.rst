p-groute-2: the partition with the output link on the spine edge
================================================================

The partition of the conveyor architecture: the output link's pins (``coll_*``, with the new ``coll_ack`` and
``coll_nack``) move from the north edge to the south edge beside the input link, ``coll_data`` in the west half of
the edge and ``dist_data`` in the east half, bits in increasing order from west to east. The RTL adds the
acknowledge and drop of every item, responses between tones, the start credit by column and four copies of the
arbiter's read select for the host read (``u_arbiter/return_select`` -> ``u_host/u_word``, -35.9 ps at SS in
``p-eco-4``). The clock tree and the grid are those of ``p-eco-4``. From synthesis with ``make partition-views
PARTITION_VIEW_STAGE=8_groute THREADS=6``; the views in ``build/flow/thp_partition_8_groute`` serve the top's
``t-place-13`` and ``t-place-14``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p-eco-4`` (RTL of ``c222803``)
     - ``p-groute-2``
   * - cells after synthesis
     - 47,166
     - 47,252
   * - die
     - 177.93 um square
     - 177.93 um square (cells 6,524.7 um2, macros 9,831.4 um2)
   * - after the tree, SS
     - 
     - +2.5 ps
   * - register clock arrival after the tree, SS (FF)
     - 402.4 ps at the latest, 141.7 ps of skew, routed with the top
     - 295.2 to 352.7 ps, skew 57.4 ps (162.9 to 197.3 ps); SRAM pins 201.0 to 309.2 ps
   * - global route, SS; hold at FF
     - 
     - -12.2 ps; -5.1 ps
   * - after the global route's repair, SS; hold at SS and FF
     - 
     - +17.6 ps; +38.8 ps, +19.4 ps
   * - global route overflow
     - 0
     - 0

The tree figures are the flow's own report after the tree (``7_cts.log``), measured from the partition's
``core_clk`` pin alone, not across both levels. The host read path is no longer among the failing endpoints at
global route; it has not been routed and extracted.
