t-route-3: detailed route of t-place-9
=====================================

The global-route stage of ``t-place-9`` (RTL of ``4080510``, tree of ``3deb1b0``) was routed in detail with
``make THREADS=14 TOP_PARTITION= top-route``, up to 25 iterations (``flow/palawan_thp/droute.tcl`` of
``3deb1b0``). Violations after each iteration:

.. code-block:: text

   iteration    0       1       2       3      4      5      6      7      8    9    10   11
   violations   39,738  14,306  14,108  3,726  2,377  1,720  1,473  1,244  981  931  813  719
   iteration    12   13   14   15   16   17     18   19   20   21   22   23
   violations   685  671  658  634  593  1,227  725  674  574  542  539  515 (at 90%, 32 minutes)

The first five iterations took 49 minutes (``t-route-2``: 32 minutes to 488 violations on ``t-place-7``). From
the tenth iteration on each took 7 to 15 minutes for a few percent; the router's change of strategy at the
eighteenth put the count back up once. The route starts from more violations than ``t-route-2`` (39,738 against
30,939), in line with the 113 overflow that the global route's second pass left over ``u_part0`` and ``u_part4``.

The stage was still in its last iterations when this record was written, so its database, extraction and
timing are not read here, and it has no fill, GDS or sign-off run.

Next
----

Twenty-five iterations do not clear the top: the last ones run at about 14 minutes for a few violations each.
The global route's overflow over the west partitions should be gone before the detailed route starts (the
peak engine's and the distributor's repair buffers kept in the west strip), and the tree's root needs a trunk of
the flow's own to the taps (``t-place-9``).
