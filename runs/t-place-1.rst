t-place-1 and t-repair-1: first placement of the top
====================================================

The top was floorplanned with the partition's abstract (177.93 um square): two rows of four, north row R0 and
south row MX, 10 um channels, 35 um west and east strips and 20 um north and south strips, giving a die of
813.89 x 406.62 um. Its own 29,904 synthesized cells were placed with no region constraints
(``make top-place``; ``build/flow/palawan_thp/5_place.summary``).

.. code-block:: text

   wns_ps -522.1
   tns_ps -31684.7
   reg_to_reg_slack_ps -220.2

The worst paths, by cause:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - -522.1
     - ``u_coll/count_valid`` to itself
     - the output queue's count logic is spread between the strips and the east edge; the path crosses the
       die twice through buffers of 150 to 240 ps
   * - -342.7
     - ``peak_data`` to ``u_peak/s1_line``
     - the peak pins are on the east edge and the engine was placed in the south strip
   * - -331.7
     - ``scan_in`` to ``u_part4``
     - partition scan inputs are timed in ``func`` with the 500 ps port budget
   * - -220.2
     - reserved-tone table (``apb_clk``) to ``u_peak/request_tone``
     - quasi-static table data under the 1 ns crossing bound
   * - -253.8
     - ``u_dist/in_data`` to ``scan_out[0]``
     - unstitched top scan outputs still driven through placement buffers

Fixes for the next run: region constraints that keep the collector's queue and the peak intake in the east strip
and the distributor in the west strip, a register at the peak pins, a case analysis that removes scan paths from
``func`` at the partition's abstract, and a bound for the table crossing that follows from its protocol (the
table is stable for at least two ``apb_clk`` cycles and three ``core_clk`` cycles before the first read).

Timing repair of the same placement (``t-repair-1``, ``6_repair.summary``) brought the top to:

.. code-block:: text

   wns_ps -267.9
   tns_ps -4096.8
   reg_to_reg_slack_ps -27.5
   cells_SLvt 1766 4.5%

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path after repair
   * - -267.9
     - ``tone_out_ready`` to ``u_coll/count_valid``
   * - -192.1
     - ``u_coll/count_valid`` to itself
   * - -185.3
     - ``peak_data[7]`` to ``u_peak/s1_positive``
   * - -113.0
     - ``u_dist/in_data[130]`` to ``scan_out[0]``
   * - -86.7
     - ``scan_in[24]`` to ``u_part3``
   * - -54.0
     - ``tone_in_data[201]`` to ``u_dist/spine_valid[1]``

Register-to-register paths miss by 27.5 ps. The remaining misses are the port paths above and the collector's
queue count, whose causes and fixes are those listed for the placement. The top is not yet within the 50 ps that
the trial netlist aims at.
