Design review
=============

The plan was reviewed twice before design work by reviewers who had only the requirements and the plan, and a
third time when the collector and the spine were redesigned during closure. Each finding below was worked as a
concrete case. The first review's findings were fixed in the plan before the RTL was written. The second
review's findings were fixed in the RTL, when it was first written. The third review's findings were fixed in
the specification before the new RTL was written (commit ``1edb9fb``). The last column names the testbench run
(``tb/palawan_thp_tb.sv`` or ``tb/thp_partition_tb.sv``, by plusargs) or the flow check that covers the
finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In interleaved order partition 0 receives tone 1 at cycle 8 but starts it at cycle 36, so it leaves 65
       cycles after its input register (limit 39) and 71 after the port (limit 46). Returning the credit only
       when the slot frees gives 200 Mtone/s against 201.2 needed.
     - high
     - One start credit per partition, returned at cycle 32 ahead of the slot, and a registered
       ``tone_in_ready`` that is high only when the partition next in interleaved order holds its credit. Tones
       wait at the port. Replays use start credits in interleaved order.
     - top ``+test=workload`` (latency of every tone, throughput); partition ``+test=workload``
   * - R2
     - Four facing macro pairs of 43.4 um need 173.8 um on a 160 um edge; a larger square falls to 44%
       utilization against 53%.
     - high
     - Three coefficient pairs on the north edge (130.3 um); the load pair in the south half beside the fold
       stage.
     - floorplan check in CI (``scripts/check_floorplan``)
   * - R3
     - With ``tone_out_ready`` low a host read waits behind tones and ``apb_pready`` stays low; an APB reset
       then lets the first new request take the old result.
     - high
     - Posted and polled commands, host responses on a lane that bypasses stalled tones, and a four-phase
       handshake whose APB half waits for the old acknowledge to fall after its own reset.
     - top ``+test=stall``, ``+test=handshake``
   * - R4
     - After a core reset every table entry holds tone 0, so 31 entries lie outside their ranges and the next
       round replays 31 empty slots.
     - high
     - A valid bit per entry, cleared by the APB reset; range and duplicate checks with ``apb_pslverr``; the
       table lives in the APB domain and is written only while disabled.
     - top ``+test=host``, ``+test=resets`` (core reset mid-traffic, then a peak round)
   * - R5
     - With the APB flops on a chain of their own, three chains hold at most 3,600 core flops against about
       3,900 planned.
     - medium
     - Flops budgeted by domain: the table moves to the APB domain and the output FIFO has two entries, giving
       about 3,300 core and 800 APB flops.
     - scan insertion report and the scan shift simulation of every chain
   * - R6
     - The coefficient map gave MAC m the macros 2m and 2m+1, so a fourth MAC had no macros.
     - medium
     - Coefficient words in issue order, word w of group g in macro w mod 6 at address 4g + w/6. The issue
       order is the same for three and four MACs.
     - ``scripts/gen_schedule.py`` checks both counts
   * - R7
     - A late or wrong-parity report with a last-of-round flag replays slots of the streaming symbol.
     - medium
     - Report windows per parity, from the entry of tone 4095 to the next symbol start of that parity; a
       captured bit per slot and parity.
     - top ``+test=peak``
   * - R8
     - Reports that alternate between two lines step each line four times in a round, and a step of -3 to +3
       wraps.
     - medium
     - At most one step per line and round (stepped bits), steps saturating at -3 and +3.
     - top ``+test=peak``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the output stalled for 200 cycles, partitions keep starting tones on their credits and the
       collector's buffers overflow, losing vectors.
     - high
     - The start credit also reserves one of two output buffer entries, counting tones in flight, so a stall
       stops the credits and reaches ``tone_in_ready``.
     - top ``+test=stall``; partition ``+test=stall``
   * - S2
     - A replay of tone 5 of symbol n and the original tone 5 of symbol n+1 leave with the same index, and the
       IFFT cannot tell them apart.
     - high
     - ``tone_out_parity`` beside the output data, carried with every tone and replay.
     - top ``+test=workload``, ``+test=peak`` (parity of every output compared)
   * - S3
     - Eight results ready together behind a two-entry FIFO with tone credits leave up to nine cycles late
       (52 against 46).
     - medium
     - The merges and the FIFO form one stallable valid/ready pipeline without tone credits; stalled results
       stay in the partitions' output buffers.
     - top ``+test=burst`` (latency of eight results together), ``+test=stall``
   * - S4
     - An APB reset clears the table on ``apb_clk`` while the distributor compares tone indices with it.
     - high
     - The APB reset clears CTRL.ENABLE; the table keeps its content until the core has stopped every reader
       and reported ENABLED 0 (STATUS.CLEARING). The same holds for a disable.
     - top ``+test=resets`` (APB reset mid-traffic); ``make check-reset-x`` (power-up with both resets)
   * - S5
     - After an APB reset the first new command carries the same sequence bit as an MBIST start still running
       in the core, and takes its answer.
     - high
     - Four-phase handshake; the APB half's copy of acknowledge resets to 1, so BUSY stays 1 until the core
       has closed the old command.
     - top ``+test=handshake`` (APB reset in each cycle of a command)
   * - S6
     - A round cut off by a new symbol leaves stepped bits and a partial correlation that suppress steps in the
       next symbol.
     - medium
     - A symbol start of parity p clears that parity's captured bits, steps and stepped bits in every
       partition, and the engine's round count, correlations and unsent replays of p.
     - top ``+test=peak``

Collector review
----------------

The reviewer had the requirements, the changed sections of the specification and interface, and the floorplan
figures of the implementation document, and worked the cases through a cycle model of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A memory-write response that is ready in partition 0 when its tone's result arrives goes first and holds
       the link for its outcome's round trip through the east end. The tone reaches the output register in cycle
       1028 after its acceptance at edge 974, 54 cycles against 46. The worst cases by partition were 54, 52, 50,
       48, 53, 52, 50 and 48.
     - high
     - A response holds no output entry and is presented only between tones: no item in flight, no tone waiting
       for its first send, no result due at the next three edges. Its outcome comes from its column control at
       the second edge, since the east end keeps every response. A tone wins a double send against a response.
       A dropped tone lets a response go first, so host commands complete while the output is stalled.
     - top ``+test=host`` (reads and status commands among full-rate tones, latency limit 46),
       ``+test=stall`` (reads while ``tone_out_ready`` is low); partition ``+test=host``
   * - C2
     - With stage 0 of the spine lumped at one place it must sit east of x = 215.74 um to reach column 1's far
       pins in one pitch, and the spine west of it then carries its inputs and its outputs back to column 0,
       about 470 wires on 429 tracks, the doubling that overflowed the global route in ``t-place-6``.
     - high
     - The register of bit b of each spine stage and conveyor register lies beside the pin of bit b of its
       column, so every cut carries one copy of the bus.
     - top global route (overflow in the spine over column 0), flat timing on the stage paths
   * - C3
     - The host response word crosses from the east strip to the APB half and the command payload from the APB
       half to spine stage 0 over several hops, under the one-cycle bound of the clock-domain crossings.
     - medium
     - Bounds from the handshake for the three held-data crossings, written into the constraints with their
       reasons.
     - flat timing; sign-off ``crossings``
   * - C4
     - A WDATA write while BUSY is 1 would change the payload of a command that a core reset makes the core
       execute again, if the distributor read WDATA.
     - medium
     - The payload comes from the APB half's command registers, taken at the CMD write and held until the next
       CMD write, which is accepted only while BUSY is 0.
     - top ``+test=handshake`` (WDATA write while BUSY, core reset before the acknowledge, word read back)
   * - C5
     - Stage 0 drives columns 0 and 1 and feeds stage 1, so it holds eight ``dist_valid`` bits, 218 flops
       against 212 in the budget table.
     - low
     - Budget corrected to 3,449 core flops.
     - ``make check-floorplan-top`` after synthesis
   * - C6
     - The cycle of the ``coll_nack`` that a double send gives was not stated.
     - low
     - The loser's ``coll_nack`` and a response's outcome are sampled at the second edge after the send.
     - partition runs (outcome timing); top ``+test=burst``, ``+test=host``
   * - C7
     - The distributor section still gave 44 cycles for tone 0 after a symbol start, the interface said that
       ``peak_ready`` is high whenever the core domain is out of reset, and no reset depth was given for the
       units, so the ports' behaviour after a core reset could not be checked.
     - low
     - 45 cycles for tone 0, ``peak_ready`` high while the report lane and the engine are out of reset, and the
       reset depth of every unit and partition.
     - top ``+test=resets``, ``+test=burst``
   * - C8
     - After an MBIST command the host response register holds partition 7's status read, so a fail in another
       partition would be lost if the APB half copied that register.
     - low
     - The MBIST result and the core status come from the command bridge's own registers.
     - top ``+test=mbist_fault`` (fault in partition 6)
   * - C9
     - Found after the review by the top testbench's stall run. With ``tone_out_ready`` held low, a memory read
       from partition 3 lost 2,472 double sends in a row to partition 7's tone, which the east end dropped each
       time, and the read never completed.
     - high
     - A response that lost a double send to a tone is owed the next slot, and its partner's ``coll_ready`` is
       held low until the response has been sent. Since C10 a response loses the grant instead of a double send,
       and the owed slot is kept.
     - top ``+test=stall`` (reads while ``tone_out_ready`` is low)
   * - C10
     - Found after the review by running the top level against its documents. Both partitions of a column got
       ``coll_ready`` from one free slot, so two items ready in the same cycle were both sent and one was dropped.
       An in-order tone that met its partner's replay waited for its ``coll_nack`` and another slot and left 47
       or 48 cycles after its acceptance.
     - high
     - The column control grants the slot to one partition only, a tone before a response and otherwise the north
       one, following both partitions' ``coll_valid`` and ``coll_resp`` within the cycle. No double send remains,
       so C6's drop outcome is gone, and ``coll_nack`` stands only for a tone dropped at a stalled output.
     - top ``+test=drain`` (collide traffic: replays, out-of-order tones, latency limit 46 for in-order tones)
   * - C11
     - Found in the same way. The distributor's enable state fell once its input register and the peak engine
       were idle, while tones already sent still read the coefficient SRAMs. An MBIST command written right after
       the disable was taken with ENABLED 0, and its march corrupted those tones.
     - high
     - ENABLED falls only 40 edges after the last tone or replay sent to a partition, once it has been precoded.
     - top ``+test=drain`` (MBIST as the next APB transfer after CTRL = 0, STATUS polled back to back)
   * - C12
     - Found in the same way. A host response of columns 0 to 2 took an empty conveyor slot, or the slot that it
       was owed after losing to its partner's tone, which a tone of a column further east would have taken a cycle
       or more later. In bursts of eight in interleaved order that began at partition 2 or 6 after idle cycles, the
       tone of partition 7 or 3 then waited for every later item of the burst and left 47 cycles after its
       acceptance.
     - high
     - A response hold-off in columns 0 to 2 keeps responses off the link for 12 cycles after each start credit of
       a partition further east, which a tone due lane carries west one register for each hop. A response owed
       the next slot is not held off.
     - top ``+test=respond`` (host commands among bursts that begin at every partition, latency limit 46), run by
       ``make tb-top``
   * - C13
     - Found in the same way. C12's hold-off started its 12 cycles again at every credit from further east. In
       tones evenly spaced at the rated rate, column 0 sees the credits of six partitions at most 10.2 cycles
       apart, so a memory command to partition 0 or 4 stayed outstanding until the stream ended.
     - high
     - A response that has been held off for 24 cycles is no longer held off until its notice passes the column.
     - top ``+test=stream`` (two symbols at the rated rate and two at 222.2 Mtone/s, a write and a read to every
       partition during each, 400 core cycles per command, latency limit 46), run by ``make tb-top``. The end of
       top ``+test=host`` does the same with one symbol at each rate and commands to partitions 0, 4 and 6.
