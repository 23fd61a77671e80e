t-eco-13: threshold-voltage swap on the link paths of t-eco-12
==============================================================

``t-signoff-3`` missed setup by 43.9 ps at SS on the response hold-off's path from a partition's ``coll_resp``
into its column's conveyor register, where the flow's own analysis after ``t-eco-12``'s route read +36.4 ps. The
two analyses take the same path with different parasitics: the flow's extraction reads the hold-off AND2's
offered-valid net at 5.7 fF, the sign-off's at 14.7 fF, so the AND2 takes 51.4 ps against 78.6 ps and the next
repeater 41.8 ps against 72.1 ps. The flow's repair therefore did not see the miss.

``make top-gds top-picture TOP_VT=1 TOP_FINAL_FROM=9_eco3 TOP_PARTITION= THREADS=12`` extracts the final layout of
``t-eco-12`` in a session of its own (178 s) and runs ``flow/palawan_thp/vt_swap.tcl`` on it (184 s), with the
partition timed by the views of its final layout. Every cell on a setup path through the partitions'
``coll_valid`` and ``coll_resp`` pins with less than 80 ps of slack in the flow's analysis (the offset between
the two analyses on the worst path) takes the SLVT cell of its footprint. An SLVT cell has the pins and outline
of its LVT and RVT twins, so no wire and no placement changes, and the GDS is streamed again.

.. code-block:: text

   vt swap: 580 cells (AND2x2 218, AO221 116, AO22x2 100, AND3x1 84, BUFx2 26, BUFx6f 5 and others)
            in the conveyor selects of columns 0 to 2 (571) and the hold-offs (9)
   vt swap: worst link setup at slow 36.4 ps before, 94.9 ps after (flow's parasitics)
   vt swap: worst link hold at fast 49.0 ps before and after
   make check-slvt: top 1,431 of 49,912 cells, 2.9% (1.7% before)

Two earlier tries of the stage are not part of the layout. The first swapped paths of any start within 5 ps of a
miss and found six cells on a ``u_dist`` path only, and the second named the partitions' pins with ``-from``,
which selects no path, and swapped none. The sign-off run of this layout is ``t-signoff-4``.
