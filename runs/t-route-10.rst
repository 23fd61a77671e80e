t-route-10: detailed route of t-place-21
=========================================

``make top-gds top-picture TOP_PARTITION= THREADS=8`` from ``t-place-21``'s global route: 24 iterations in 83 min (peak 9.5 GB) at
8 threads, 31 violations left.

.. code-block:: text

   9_droute violations by iteration   18,937  5,647  5,091  718  465  241  238  227  207  207  157  133  133
                                      133  133  133  131  210  65  47  47  32  31  31  31
   routed slow: setup wns -29.4 tns -404.2, hold wns -39.1 tns -39.1
   routed fast: setup wns 202.1 tns 0.0, hold wns -80.3 tns -693.3
   routed slow: 164 pins over their slew or capacitance limit

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - ``t-route-9``
     - ``t-route-10``
   * - setup at SS: WNS, TNS
     - -69.8 ps, -4,826 ps
     - -29.4 ps, -404 ps
   * - hold at FF
     - -29.7 ps
     - -80.3 ps
   * - pins over the slew or capacitance limit, SS
     - 224
     - 164
   * - router violations
     - 53
     - 31

No partition link misses setup any more: the conveyor registers stand at their links, and only 14 endpoints of the
links miss, by up to 15.5 ps (``u_part6/coll_resp``, the select of all 241 bits). The worst path is now the peak
engine's ``s3_round_step`` into the enables of the spine data's clock gates (-29.4 ps). The hold misses at FF lie
in the conveyor of column 0, whose item registers now stand side by side, on the scan path from one to the next
(-80.3 ps from the column's reset register to an item's scan input).

Of the 31 router violations, 23 lie where the west strip meets the spine at the corner of ``u_part4`` (x 34.5 to
37.2 um, y 190 to 200.6 um), among the distributor's nets, ``bist_addr`` and the grid, and 4 on the east queue's
M6 beside ``u_part7``'s obstruction. M3 shorts to VDD and VSS fell from 34 to 6 with the two-cut grid stacks.
