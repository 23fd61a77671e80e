p-signoff-2: the partition laid out on the grant budget and signed off
======================================================================

The partition's RTL is unchanged since ``p-signoff-1``. Its constraints changed with the collector's grant: the
column control now reads both partitions' ``coll_valid`` and ``coll_resp`` to form ``coll_ready`` within the
cycle, so those two outputs got an output budget of 750 ps instead of 500 ps (commit ``b155a91``). Every stage
hashes the constraints, so the partition was laid out again in full with ``make partition THREADS=8`` on commit
``b155a91`` (flow of ``a2c8a17`` and later, unchanged for the partition), and its views of the global route were
written for the top with ``make partition-views PARTITION_VIEW_STAGE=8_groute``. Sign-off:
``signoff run -j 4 --record signoff/thp_partition.toml`` on commit ``043969c`` (24 min).

.. code-block:: text

   stage times, 8 threads     place 629 s, repair 161 s, tree 246 s, global route 1,339 s, detailed route 2,927 s
                              (peak 19.7 GB), ECO 3,252 s (22.6 GB), final 1,545 s (19.8 GB)
   9_droute violations by iteration   15,736  3,342  2,846  127  1  0
   routed slow: setup wns 11.5 tns 0.0, hold wns 11.0 tns 0.0
   routed fast: setup wns 139.7 tns 0.0, hold wns 13.2 tns 0.0
   9_eco violations by iteration      15,796  3,264  2,729  61  3  3  0
   v1 corners: 0 vias under 23 nm after 1 routes

   SIGNOFF PASS thp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS +21.6 ps, core_rst_n to u_in_data/u_gate/u_icg_copy3/ENA (mbist the same, shift +5.52 ns)
   hold/func/FF  +13.8 ps, scan_in[3] to u_reserve/g_slot[4].u_vector/q[27] SI (SS +13.0 ps)
   output_setup/func/TT +118.5 ps, u_output/present to coll_valid
   port_skew/func/SS 10.0 ps, 0 of 612 port registers over; clock slew at TT 52.4 ps
   slew/func/SS 0 pins over; worst u_precoder/u_stream_gate/u_icg_copy3/ENA 0.3111 ns
   drop/VDD 0.317 %, drop/VSS 0.639 % (at most 0.75); power 76.31 mW at TT on the workload

The ECO stage found setup and hold met after the detailed route and only routed the nets of its slew repair again.
The final stage's V1 corner scan found no pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p-signoff-1``
     - ``p-signoff-2``
   * - setup at SS, sign-off
     - +15.3 ps
     - +21.6 ps
   * - hold at FF, sign-off
     - +15.0 ps
     - +13.8 ps
   * - cells, routed
     - 54,096
     - 54,084
   * - utilization, routed
     - 55.2%
     - 55.2%
   * - VDD and VSS drop
     - 0.330%, 0.740%
     - 0.317%, 0.639%
   * - registers behind the clock pin, mean at SS (``thp_partition_clock.txt``)
     - 195.9 ps (``p-eco-7``)
     - 192.6 ps (201.6 ps on the global route's views)

Own checks on this layout: ``make check-clock CLOCK_DB=build/signoff/thp_partition/layout/final.odb
CLOCK_LEVEL=thp_partition`` passes 18 of 18 items (insertion 260.7 ps at SS and 199.1 ps at FF, skew 44.3 ps at
SS and 59.3 ps at FF, latest pin ``u_coef0/u_ram/clk``, on placement estimates), and ``make check-sram-slack``
passes every SRAM path with at least 231.7 ps (estimate, typical-only SRAM model).

The top's layout of this session was made against the views of the global route (``8_groute``), whose registers
lie 201.6 ps behind the clock pin against 192.6 ps on the final layout, because the top could not wait for the
partition's detailed route. The top's sign-off reads the final views.
