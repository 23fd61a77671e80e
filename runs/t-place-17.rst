t-place-17: the second follow pass narrowed to inverters and buffers
===================================================================

``t-place-16`` with the second pass of the follow rule in ``flow/palawan_thp/place.tcl`` limited to an inverter
or buffer whose loads are stage registers or gates that followed them in the first pass. Same build, views and
constraints as ``t-place-16`` (``make top-groute TOP_PARTITION= THREADS=6``).

.. code-block:: text

   gates that follow their stage registers, pass 0: 243
   gates that follow their stage registers, pass 1: 31
   routed slow: setup wns -110.9 tns -2101.2, hold wns -19.8 tns -81.5
   repaired slow: setup wns -90.0 tns -663.7, hold wns 2.3 tns 0.0
   repaired fast: setup wns 175.8 tns 0.0, hold wns 5.5 tns 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t-place-15``
     - ``t-place-16``
     - ``t-place-17``
   * - after the tree's repair, SS (TNS)
     - -19.2 ps (-47 ps)
     - -10.6 ps (-12 ps)
     - -17.0 ps (-44 ps)
   * - after the global route's repair, SS (TNS)
     - -43.8 ps (-390 ps)
     - -91.7 ps (-1,037 ps)
     - -90.0 ps (-664 ps)
   * - hold after the global route's repair, SS and FF
     - -24.4 ps, -15.0 ps
     - -2.0 ps, -0.3 ps
     - +2.3 ps, +5.5 ps
   * - global route overflow
     - 169
     - 2,845
     - 42

Failing endpoints after the global route's repair, grouped:

.. code-block:: text

   1   -90.0  u_control/u_enable_sync/chain[] -> u_dist/ready_q
   29  -40.0  u_peak/u_multiples/q[] -> u_peak/s3_quadrant[]
   1   -37.3  u_dist/host_valid -> u_dist/u_spine_data_gate/u_icg
   1   -28.9  u_control/u_enable_sync/chain[] -> u_peak/pending[]

The credit return's hops, ``tone_out_ready`` and the round step into the spine data have left the list, and the
overflow is a quarter of ``t-place-15``'s. The worst path is new: the enable synchronizer's last flop
(x = 37 um, y = 199 um) drives its inverter 66 um to the south (y = 133 um) and back, and from there
``core_enable_req`` passes ``run`` through the peak engine's acceptance and ``step_soon`` into ``tone_in_ready``,
about 20 levels. The quadrant path is the peak engine's broadcast of the sample and its triple to 32 phase
sums, whose fanout is buffered with BUFx2 cells of about 100 ps. Both call for RTL changes: a register between
the synchronizer and the enable's loads, and copies of the multiples register for groups of entries. This
placement was not routed further; ``t-route-6`` continues from ``t-place-15``.
