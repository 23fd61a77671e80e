coverage-1: line and branch coverage of both levels
===================================================

``signoff run signoff/NAME.toml --only coverage`` was run at both levels on the benches as they stood, and again
after the new top-level runs and the exclusions below.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``thp_partition``
     - 98.98 % (389 of 393)
     - 97.87 % (184 of 188)
     - 100 % (389 of 389)
     - 100 % (184 of 184)
   * - ``palawan_thp``
     - 99.12 % (901 of 909)
     - 98.14 % (421 of 429)
     - 100 % (909 of 909)
     - 100 % (418 of 418)

Both levels were above the bar of 90 % before any change. At the top, the compare-and-fail line of both memory
collars was never reached, because no run saw a failing compare. The two ``mbist_fault`` runs plant a stuck bit
through the testbench's SRAM model, in ``u_part6.u_coef5`` and in ``u_part3.u_load1``, and reach it in
``thp_sram_256x128`` and ``thp_sram_256x64``. The top's RTL was being changed in the working tree between the
measurements, so the counts after reflect those changes as well as the exclusions.

Three exclusions were added, each for code that no input reaches:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Code
     - Reason
   * - ``thp_precoder`` sources 8 to 10 and the default of the coefficient select
     - The three-MAC schedule ROM issues sources 0 to 4, 11 and 12 only. The other codes serve the four-MAC
       schedule.
   * - ``thp_cmd_core``, host command waiting for ``host_cmd_ready``
     - The bridge sends a command only after the response to the last one, which has left the distributor's host
       register by then.
   * - ``thp_mbist``, status read waiting for ``read_ready``
     - The sequencer sends a status read only after the response to the last one, for the same reason.

The after-figures were taken with a configuration that names ``tb/models/fakeram_256x128.v`` and
``tb/models/fakeram_256x64.v`` as the models of the two fakeram macros, which the ``mbist_fault`` runs need.
With the kit's model these runs fail, because no fault is planted.

The check was run again on commit ``c6cc189``, with the RTL no longer changing: the top covers 915 of 915 lines
and 415 of 415 branches, and the partition 389 of 389 lines and 184 of 184 branches. The exclusions leave out 8 of
the top's 535 points and 4 of the partition's 252.
