t-eco-1: first ECO on t-route-4, stopped by the global router
=============================================================

The top's new ECO stage (``flow/palawan_thp/eco.tcl``, modelled on the partition's) on ``9_droute`` of
``t-route-4``, run with ``make THREADS=6 TOP_PARTITION= -o top-route top-eco``: routed SPEF of the stage's own
report, ``global_route -start_incremental``, clock-pin slew buffers, ``repair_design``, then setup repair. The
repairs started from the sign-off figures exactly (584 slew pins at SS, setup -230.7 ps, hold -17.5 ps at FF),
and five registers got a clock buffer (``east_peak_data[6]`` at 182 ps among them). Design repair inserted 272
buffers in 251 nets. Setup repair then set out from -216.5 ps at 1,430 endpoints, led by ``east_peak_data[14]``,
and its first move stopped the session:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 101 GRT-0703

Diagnosis
---------

In a scratch session on the same database, inserting a buffer on ``peak_data[14]`` under the incremental global
route and ending it routed the new net (six guides), while ``remove_buffers input94``, the port buffer of that
net, stopped at once with GRT-0703. Buffer removal joins two routed nets, and the global router then looks for
the joined net's pin positions in guides that the detailed route saved, which do not reach them.

Fix
---

Setup repair runs with ``-skip_buffer_removal`` (``t-eco-2``).
