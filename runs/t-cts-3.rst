t-cts-3: clock gate copies on the fenced placement
==================================================

``flow/palawan_thp/cts.tcl`` on the third try of ``t-place-3`` (8 threads, 1,051 s). Ahead of the builder, each
clock gate is copied until every copy drives registers within 120 um of each other. That gave 25 copies: the
output queue's three entry gates four gates each, the distributor's host, input and spine gates five to seven, the
peak engine's phase gate two. The other gates' registers already lay within 120 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-cts-2``
     - ``t-cts-3``
   * - core_clk registers at SS
     - 529.4 to 873.2 ps, mean 733.7
     - 641.6 to 851.6 ps, mean 753.5
   * - apb_clk registers at SS
     - 279.3 to 466.6 ps
     - 218.6 to 240.6 ps
   * - partition clock pins at SS
     - 449.8 to 451.9 ps
     - 532.7 to 534.8 ps
   * - setup WNS / TNS at SS after repair
     - -473.2 / -175,841 ps
     - -494.0 / -356,839 ps
   * - hold WNS at SS / FF after repair
     - -185.7 / -165.2 ps
     - -79.2 / -107.3 ps

The copies did not shorten the tree. The builder's latency balancing inserted 110 delay buffers on core_clk, and
a scratch probe traced each register's clock path back to the port, counting them. Every gated branch carries 9
to 18 of them, and the ungated register tree 22 (about 360 ps). They all match the one branch that has none, the
distributor's input gate in the west strip at 722 to 729 ps. That branch takes twelve buffer stages from the port
on the south edge (x = 361 um), with wire segments of up to 73 ps between them. ``-delay_buffer_derate`` 0.5 and 0
changed nothing, since that option scales the macros' insertion delay, not this balancing. The lower bound of the
tree is therefore the path from the port to the far end of the west strip, about 760 um. A trunk of its own with
buffers every 60 to 80 um, taps in each strip and the builder run only below the taps (``-clk_nets``) is the next
step. The 600 ps limit is missed until then.

The largest setup miss after the tree ran from ``u_part0/coll_data[72]`` (the partition's output leaves 718.5 ps
after its clock pin) to ``u_coll/response_data[72]`` in the east fence, 750 um away. The host response registers
are no longer fenced (``t-place-3``).
