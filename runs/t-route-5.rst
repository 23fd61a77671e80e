t-route-5: detailed route of t-place-12, stopped
===============================================

The global-routed database of ``t-place-12`` (RTL and fences of ``c222803``) routed with
``make THREADS=8 TOP_PARTITION= top-route`` beside the sign-off run of ``t-route-4``. The run was stopped after
13 of 25 iterations (3 h 10 min) to land the session's records; it has no report, fill or GDS.

.. code-block:: text

   violations after iteration   1       4      9      10     13
   t-route-4 (10 threads)       32,115  1,423  156    137    100
   t-route-5 (8 threads)        39,830  7,633  4,571  3,484  1,901

   iteration 13, t-route-5:
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     63      0     33      0      3      0
   EOL                  0     50      0     62      0     51      0     16      0      0
   Metal Spacing       40     46      0    105      0     21      0     11      0      1
   Short                0    138     14    385      1     64      2     16      0     11
   eolKeepOut           0    180      0    190      0    284      0     84      0      0

The route converges about twenty times more slowly than ``t-route-4`` although its global route left less
overflow (10 gcells against about 90). Where the violations lie was not read, since the router writes its report
at the end. The likely cause is the density of the north and south strips, whose bands by the partitions now
hold the response registers of every partition (1,024 flops with eight clock gates, against 512 for the pairs)
and the grant registers at their east ends; the density map of ``t-place-12`` has not been looked at either.
