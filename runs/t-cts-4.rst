t-cts-4: the top's tree on the fourth fenced placement
======================================================

``flow/palawan_thp/cts.tcl`` on the fourth try of ``t-place-3`` (8 threads, 562 s), the same script as
``t-cts-3``. The clock gates gave 15 copies. With the distributor in the west strip and the peak engine in the
north strip, the far branches are shorter, and the partitions' trunk, fed straight from the port, puts their pins
at 321 ps, which the builder's register mean (559.3 ps) less the partitions' own 300 ps cannot undercut.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-cts-3``
     - ``t-cts-4``
   * - core_clk registers at SS
     - 641.6 to 851.6 ps, mean 753.5
     - 441.9 to 676.0 ps, mean 559.3
   * - core_clk registers at FF
     - 450.1 to 634.6 ps
     - 304.3 to 496.2 ps
   * - apb_clk registers at SS
     - 218.6 to 240.6 ps
     - 254.0 to 354.6 ps
   * - partition clock pins at SS / FF
     - 533 to 535 / 403 to 405 ps
     - 320.4 to 322.4 / 222.3 to 224.2 ps
   * - setup WNS / TNS at SS after repair
     - -494.0 / -356,839 ps
     - -615.4 / -393,928 ps
   * - setup WNS at FF after repair
     - -152.3 ps
     - -350.0 ps
   * - hold WNS at SS / FF after repair
     - -79.2 / -107.3 ps
     - +10.7 / +9.6 ps
   * - cells, SLVT share
     - 50,171, 13.9%
     - 50,738

Hold is met at both corners, with 3,222 hold buffers. The partitions' flops come to about 571 to 674 ps (pin plus
their own 250 to 353 ps), level with the top's flops, but both ends pass the 600 ps limit, and the top's flops
alone spread by 234 ps. Setup misses by 615.4 ps, from the core reset synchronizer and from ``u_part3`` to the
collector's free registers (``response_data``, ``request``), which the placer left between the strips. The
trunk of the tree's own design, with taps in each strip, is still the step that the 600 ps and 100 ps limits need
(``t-cts-3``).
