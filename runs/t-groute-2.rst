t-groute-2: global route of the fenced placement, one iteration
===============================================================

A scratch global route of the database of ``t-cts-3`` with the flow's layer adjustments (0.25 on M2 and M3, 0.15
on M4 to M7), 4 threads. With ten congestion iterations it was still in overflow after 20 minutes and was stopped.
It was run again with one iteration (1 min 37 s) to get the congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2130506        924581           43.40%            14 /  2 / 69612
   M4             2306282        868100           37.64%             9 /  2 / 32941
   M6             1590485        387576           24.37%             7 /  2 / 12834
   Total         12119262       3322867           27.42%            34 / 30 / 136574

The overflow lies where the units were fenced, by region of the die:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal overflow
     - Vertical overflow
   * - south row's output edges (y = 20 to 40 um)
     - 24,000
     - 18,000
   * - south strip
     - 18,000
     - 1,185
   * - east strip
     - 77
     - 1,808
   * - spine, channels, north strip
     - 493
     - 55

The south strip held the peak engine, the APB register file, MBIST and the south row's merge, and the partitions'
wide output links (``coll_data``) meet it there, so its horizontal tracks ran out and the router spilled into the
free metal next to the south row's pins. The north strip, which held only the north row's merge, was nearly empty.
The peak engine was therefore moved into the north strip, beyond the north row's merge (``t-place-3``). Setup read
-509.7 ps and hold -147.1 ps on the global-route estimate.
