drain-1: the enable drain and the collector grant
=================================================

Two faults of the top's RTL were found by running the top level against its documents.

The distributor's enable state fell on ``~ready_q & ~in_valid & engine_idle``, which sees the input register
and the peak engine only. The tones and replays already sent to the partitions read their SRAMs for most of their
37-cycle schedule after that, so an MBIST command written as the next APB transfer after CTRL = 0 was taken with
ENABLED 0 and its march corrupted tones still in flight. The enable state now also waits until 40 edges after
the last send of a tone or replay, the time from the send to the output register in column 3 (commit
``60d92e1``).

The column control raised ``coll_ready`` of both partitions of a column from one free slot. Two items ready in
the same cycle were both sent, one was dropped and waited for its ``coll_nack`` at the second edge and a free slot
after that, so an in-order tone that met its partner's replay left 47 or 48 cycles after its acceptance. The
column control now grants the slot to one partition only, following both partitions' ``coll_valid`` and
``coll_resp`` within the cycle (commit ``60d92e1``). The conveyor's next state needed no change. The partition's
``coll_valid`` and ``coll_resp`` got an output budget of 750 ps for the new path (commit ``b155a91``).

Bench
-----

The top bench's ``drain`` run (commit ``ec3e8b8``) holds the MBIST march after power-up, 22 disables in a
full-rate stream with an MBIST command as the next APB transfer or STATUS polled back to back, and, after both
resets, the collide traffic (32 table entries, out-of-order tones in about one burst in three, peak rounds while
the next symbol streams). It checks every output against the model, that no STATUS read gives ENABLED 0 earlier
than 39 + fwd(k) edges after any accepted tone, and the 46-cycle limit on every tone in interleaved order.

.. code-block:: text

   RTL of 16a916d:
   ERROR 26863.5 ns: wrong output: tone 211 parity 1 seen ffd7fd0f... expected ffc0015f... (entry 33)
   ERROR ... STATUS read ENABLED 0 40 cycles after tone 1631 (partition 3) was accepted, before its result can be
         in the output register (41)
   ERROR 9331.5 ns: tone 2562 (partition 5) latency 47 cycles, limit 46
   BENCH FAIL (24 errors)

   RTL of 60d92e1: BENCH PASS, MBIST 5,330 cycles, in-order latency at most 45 cycles

The separate ``collide`` traffic gave 47 or 48 cycles with five of the seeds 2 to 7 on ``16a916d`` and passed
with all six on ``60d92e1``. The bench went from 14 runs to 12 (the sign-off's limit) by taking the ``mbist`` run
into ``drain``. All 12 runs pass on ``ec3e8b8`` in 23.3 s (``make tb-top``, 4 threads).

``signoff run signoff/palawan_thp.toml --only lock,design,bench,mutants,coverage -j 3`` on ``ec3e8b8``: lock,
design (12 runs), bench (16 of 16 items), coverage and mutants pass. All 20 control mutants are caught, and of the
31 others 29 are caught, one hangs the bench (caught) and one, in ``thp_part_credit.v``, was proved equivalent.

Weaknesses
----------

- The STATUS bound catches the old RTL by one cycle only (40 against 41, in 2 of 20 polling passes). The model
  comparison after the MBIST is the strong check.
- With the new RTL the first MBIST write after a disable is always refused, so an MBIST taken on its first write
  right after ENABLED falls is not exercised.
- ``drain`` has no table entries, so a replay already sent when the block is disabled is not exercised.
- Only the committed seed of the collide traffic runs in the bench. It reaches column 1 (47 cycles on the old
  RTL). The 48-cycle case of column 3 came with other seeds.
