scan-1: scan shift simulation of both levels after timing repair
=================================================================

``scripts/check_scan.sh`` was run at both levels on ``build/flow/thp_partition/6_repair.odb`` and
``build/flow/palawan_thp/6_repair.odb``, written out with ``write_verilog``. The check traces every chain through
the netlist, compares its length with the chain list that the flow writes (``scan_chains.txt`` of each level), and
shifts a random pattern through all chains at once in Icarus with the kit's cell models, 64 bits past the longest
chain. The trace now also reports a scan output with more than one driver, and follows up to 64 buffers between
two stops instead of 8.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Level
     - Chains as listed
     - Single driver
     - Shift
     - Time
   * - ``6_repair`` as written
     - partition
     - 6 of 6
     - 0 of 6
     - 0 of 6
     - 2 min
   * - ``6_repair`` as written
     - top
     - 52 of 52
     - 0 of 4 at the top, 0 of 6 in the partition
     - 0 of 52
     - 22 min
   * - pre-stitch buffers taken out
     - partition
     - 6 of 6
     - 6 of 6
     - 6 of 6
     - 2 min
   * - pre-stitch buffers taken out
     - top
     - 52 of 52
     - 4 of 4
     - 52 of 52
     - 21 min

Every scan output of both netlists still carries its driver from before stitching, a buffer of a tie-low cell,
beside the chain's output buffer:

.. code-block:: text

   FAIL scan/thp_partition/chain0: scan_out[0] has 2 drivers: _100_/Y output2904/Y
   FAIL scan/palawan_thp/chain0: scan_out[0] has 2 drivers: _58_/Y place14559/Y
   FAIL scan/thp_partition/chain0: 896 flops, not inverting, 36 of 66 bits wrong (36 unknown) from cycle 900, 0 known before the chain filled

The two drivers then give an unknown on about half of the bits shifted out. With these ten buffers deleted from the
written netlists, every chain shifts its pattern out after exactly its length, inverted where it holds an odd
number of SDFH flops:

.. code-block:: text

   PASS scan/palawan_thp/chain0: 971 flops, inverting, 66 bits out after exactly 971 edges
   PASS scan/palawan_thp/chain4: 896 flops, not inverting, 141 bits out after exactly 896 edges

The first top run stopped at chains 30 to 32, where nine buffers follow ``u_part4``'s scan output, beyond the old
limit of eight. The check was seen to fail on bad inputs: the fixture with a cut chain fails chain 2 in
simulation, and a chain list that gives chain 4 one flop too many fails the comparison (``make selftest-scan``).
The fix of the scan output drivers belongs to the flow, and the check has to be run again on ``final.odb``.
