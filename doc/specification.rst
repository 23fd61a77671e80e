Palawan-THP specification
=========================

Palawan-THP precodes the downstream tones of an eight-line G.fast vectoring group on the 212 MHz profile. A
symbol carries 4,096 tones, and 48,000 symbols arrive each second. For every tone the block runs the triangular
feedback recursion of Tomlinson-Harashima precoding line by line, folds each line into the tone's modulo lattice,
adds the tone's lattice offsets, and applies the 8x8 feedforward matrix. Thirty-two reserved tones are precoded
again with stepped offsets, up to three times a symbol, to lower the peaks that the transmit IFFTs report.

The block is built in ASAP7 at 1.0 GHz as one top level, ``palawan_thp``, holding eight copies of one hardened
partition, ``thp_partition``, and 64 SRAM macros. Ports and registers are given in the interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Level
     - Function
   * - distributor
     - top
     - tone input register, reserved-tone lookup, start credits, arbitration between input tones, replays, step
       broadcasts, symbol starts and host commands, spine register and its two stages along the spine
   * - partition
     - ``thp_partition``
     - input register, start credit and output buffer, host command register, reserved-tone store, coefficient
       stream, feedback recursion, lattice fold, feedforward, memory collars
   * - collector
     - top
     - conveyor of the partitions' results along the north strip, output register, host response register,
       acknowledge and drop of every item
   * - peak engine
     - top
     - peak report intake, correlation, step broadcasts, replay requests
   * - APB slave
     - top
     - register file and reserved-tone table in the ``apb_clk`` domain, posted command handshake to the core
   * - MBIST sequencer
     - top
     - March C- generator broadcast to all 64 collars, result gathering
   * - reset and clock control
     - top
     - reset synchronizers, reset pipeline to the partitions, clock gates behind wrappers

Arithmetic
----------

Every sample, coefficient and intermediate value is a two's complement integer. A complex value has a real and an
imaginary part, and complex products are formed exactly, (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The
arithmetic below is exact: every intermediate result fits the widths given, so no bit is lost before the final
rounding. ``>>`` is an arithmetic shift, which rounds towards minus infinity.

Inputs of one tone
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Value
     - Format
     - Meaning
   * - u[k], k = 0 to 7
     - 12-bit signed, complex
     - input sample of line k
   * - B[k][j], j < k
     - 12-bit signed, complex, 10 fraction bits
     - feedback coefficient (28 a tone group)
   * - F[i][k]
     - 12-bit signed, complex, 10 fraction bits
     - feedforward coefficient of output line i from line k (64 a tone group)
   * - E[k]
     - 4-bit unsigned
     - lattice exponent of line k, bits [3:0] of the line's load byte
   * - O[k]
     - two 2-bit signed values
     - lattice offset of line k, real in bits [5:4] and imaginary in bits [7:6] of the load byte
   * - S[k]
     - two 3-bit signed values
     - step of line k, -3 to +3 each; zero for every tone but a replayed reserved tone

The coefficients of a tone are those of its group, g = local tone / 8 (0 to 63).

Feedback recursion and fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each line k from 0 to 7, separately for the real and the imaginary part:

#. a[k] = sum over j < k of B[k][j] x[j], exact (zero for line 0).
#. v[k] = u[k] - ((a[k] + 512) >> 10).
#. With e = min(E[k], 12): if E[k] is 0 the line is idle and x[k] = 0. Otherwise
   x[k] = fold(v[k]) + (O[k] + S[k]) * 2^e, where fold(v) = ((v + 2^(e-1)) mod 2^e) - 2^(e-1) folds v into
   [-2^(e-1), 2^(e-1)).

x[k] lies within -22,528 to +22,527 and is held as a 16-bit signed value. Note that fold(v) depends only on the low
e bits of v, so the recursion needs a[k] only modulo 2^22.

Feedforward and output
~~~~~~~~~~~~~~~~~~~~~~

For each output line i: y[i] = sum over k of F[i][k] x[k], exact, and the output sample is
sat14((y[i] + 512) >> 10), saturated separately in the real and the imaginary part to -8,192 and +8,191.

Coefficient and load memories
-----------------------------

Each partition holds six ``fakeram_256x128`` macros (u_coef0 to u_coef5) for coefficients and two
``fakeram_256x64`` macros (u_load0 and u_load1) for the load bytes. Macro numbers in host commands and MBIST
flags are 0 to 5 for u_coef0 to u_coef5, 6 for u_load0 and 7 for u_load1.

The 92 coefficients of a group are numbered canonically: c = 0 to 27 are B[k][j] in the order (k, j) =
(1,0), (2,0), (2,1), (3,0), ..., (7,6), and c = 28 + 8i + k is F[i][k]. The partition stores them in the order in
which its schedule issues them. Storage position q (0 to 94) holds coefficient ORDER[q], given in the table of the
coefficient layout below; positions 92 to 94 hold zero. Position q lies in word w = q / 5 (integer division), in
bits [24s+11:24s] (real) and [24s+23:24s+12] (imaginary) with s = q mod 5. Word w of group g is stored in macro
w mod 6 at address 4g + w / 6. Bits [127:120] of every coefficient word are unused and should be written zero.

The load bytes of local tone t are in u_load0 at address t for t below 256, and in u_load1 at address t - 256
otherwise. Line k's byte is bits [8k+7:8k] of the word.

Coefficient layout
~~~~~~~~~~~~~~~~~~

The issue order is generated from the partition's schedule by ``scripts/gen_schedule.py`` and is the same for
three and four multiply-accumulate units. The table gives, for each word w of group g, its macro, its address and
the coefficient in each 24-bit field (real part in the low 12 bits). Positions 92 to 94 (the last three fields of
word 18) hold zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Macro
     - Address
     - [23:0]
     - [47:24]
     - [71:48]
     - [95:72]
     - [119:96]
   * - 0
     - u_coef0
     - 4g + 0
     - B[1][0]
     - B[2][0]
     - B[3][0]
     - B[4][0]
     - B[5][0]
   * - 1
     - u_coef1
     - 4g + 0
     - B[6][0]
     - B[7][0]
     - F[0][0]
     - F[1][0]
     - B[2][1]
   * - 2
     - u_coef2
     - 4g + 0
     - B[3][1]
     - B[4][1]
     - B[5][1]
     - B[6][1]
     - B[7][1]
   * - 3
     - u_coef3
     - 4g + 0
     - F[2][0]
     - F[3][0]
     - F[4][0]
     - B[3][2]
     - B[4][2]
   * - 4
     - u_coef4
     - 4g + 0
     - B[5][2]
     - B[6][2]
     - B[7][2]
     - F[5][0]
     - F[6][0]
   * - 5
     - u_coef5
     - 4g + 0
     - F[7][0]
     - F[0][1]
     - B[4][3]
     - B[5][3]
     - B[6][3]
   * - 6
     - u_coef0
     - 4g + 1
     - B[7][3]
     - F[1][1]
     - F[2][1]
     - F[3][1]
     - F[4][1]
   * - 7
     - u_coef1
     - 4g + 1
     - F[5][1]
     - B[5][4]
     - B[6][4]
     - B[7][4]
     - F[6][1]
   * - 8
     - u_coef2
     - 4g + 1
     - F[7][1]
     - F[0][2]
     - F[1][2]
     - F[2][2]
     - F[3][2]
   * - 9
     - u_coef3
     - 4g + 1
     - B[6][5]
     - B[7][5]
     - F[4][2]
     - F[5][2]
     - F[6][2]
   * - 10
     - u_coef4
     - 4g + 1
     - F[7][2]
     - F[0][3]
     - F[1][3]
     - F[2][3]
     - B[7][6]
   * - 11
     - u_coef5
     - 4g + 1
     - F[3][3]
     - F[4][3]
     - F[5][3]
     - F[6][3]
     - F[7][3]
   * - 12
     - u_coef0
     - 4g + 2
     - F[0][4]
     - F[1][4]
     - F[2][4]
     - F[3][4]
     - F[4][4]
   * - 13
     - u_coef1
     - 4g + 2
     - F[5][4]
     - F[6][4]
     - F[7][4]
     - F[0][5]
     - F[1][5]
   * - 14
     - u_coef2
     - 4g + 2
     - F[2][5]
     - F[3][5]
     - F[4][5]
     - F[5][5]
     - F[6][5]
   * - 15
     - u_coef3
     - 4g + 2
     - F[7][5]
     - F[0][6]
     - F[1][6]
     - F[2][6]
     - F[3][6]
   * - 16
     - u_coef4
     - 4g + 2
     - F[4][6]
     - F[5][6]
     - F[6][6]
     - F[7][6]
     - F[0][7]
   * - 17
     - u_coef5
     - 4g + 2
     - F[1][7]
     - F[2][7]
     - F[3][7]
     - F[4][7]
     - F[5][7]
   * - 18
     - u_coef0
     - 4g + 3
     - F[6][7]
     - F[7][7]
     - 0
     - 0
     - 0


Partition schedule
------------------

A partition starts at most one tone every 36 cycles (the initiation interval), and a started tone is never
stalled inside the partition. The partition holds three complex multiply-accumulate units (MACs) that issue the
28 feedback and 64 feedforward products of a tone from a static schedule, generated by a committed script that
checks every dependency and every SRAM read slot, for three and for four MACs.

Cycle 0 is the cycle in which the partition's input register holds the tone. The partition's latency, from the
cycle in which its input register holds a tone to the cycle in which its output register holds the result, is
37 cycles, against the specification's limit of 39. A testbench measures it as the number of rising edges from
the edge at which ``dist_valid`` is sampled with the tone to the edge at which ``coll_valid`` is first sampled
with the result, minus one.

Start credits and output space
------------------------------

Each partition holds one start credit after reset, and returns it with a one-cycle pulse on ``dist_credit`` in
cycle 32 - ret(k) - fwd(k) of its tone, where k is its column (see Latency below), so that a tone sent at once
reaches the input register exactly when the next start slot opens. The top's credit loop of column k takes at
least 4 + ret(k) + fwd(k) cycles: a tone sent on a credit returned in partition cycle c reaches the input register
in cycle c + 4 + ret(k) + fwd(k) or later. A partition therefore starts tones at least 36 cycles apart, and must
accept a start at any cycle from 36 on. The credit also stands for output space: the partition has a two-entry output buffer, and it returns
the credit only when an entry is reserved for the next tone, counting the tones in flight. When the collector
stalls, results stay in the output buffers, credits stop, and the stall reaches ``tone_in_ready``. No precoded
vector is ever lost.

The partition presents results on the ``coll_`` link in its own start order, one item in flight at a time, and
keeps each until the collector acknowledges it (see Output link below). A host response holds no output entry
and is presented between tones, so that it never delays one.

Distributor
-----------

Tones arrive in interleaved order (0, 512, 1024, ..., 3584, 1, 513, ..., 4095), so that consecutive tones belong
to partitions 0, 1, ..., 7, 0, 1 and so on. The distributor keeps a pointer to the partition that the interleaved
order gives next: partition 0 after reset, and the partition after that of the last accepted tone otherwise.
``tone_in_ready`` is driven by a register. It is high only when the core is enabled, the input register is free
or leaving, and the partition at the pointer holds its start credit (or gets it back in that cycle). A tone that
breaks the order is accepted and waits in the input register until its own partition has its credit. The latency
limits then do not hold for it.

The distributor keeps a host command's kind and partition, and reads its payload from the APB half's command
registers when it sends the command. Those registers take the payload from CMD and WDATA at the CMD write and
hold it, without a reset, until the next CMD write, which the APB half accepts only while BUSY is 0.

The block keeps a symbol parity. It is 1 after a core reset and toggles when a tone with index 0 is accepted,
so the first full symbol has parity 0. Every tone carries the parity current after its own acceptance. Before a
tone 0 is sent to its partition, the distributor broadcasts a symbol start (kind 7) with the new parity to all
partitions.

An accepted tone whose index equals the TONE of a valid table entry i is sent as a reserved tone (kind 1) with
slot i mod 4. The table is read only while the core is ENABLED.

The spine carries one transfer a cycle. A tone that ``tone_in_ready`` has promised to its partition goes first,
so that a tone in interleaved order always leaves the input register on the next edge. The other transfers follow
in the order step broadcast, symbol start, replay, host command. ``tone_in_ready`` stays low while a step
broadcast may be sent in the next two cycles, and it is not raised for a partition whose credit a waiting replay
needs, so steps and replays never delay an accepted tone and replays cannot starve while the input is idle. The
symbol start goes out with tone 0 when the spine is free, and otherwise in the cycle before tone 0, whose latency
is then one cycle longer (45, within the limit). Replays are issued at most one every two cycles, the two parities
taking turns.

Block latency is measured from the edge at which a tone is accepted at ``tone_in`` to the edge at which
``tone_out_valid`` is first sampled with its result, minus one. It is given below for each column.

Spine, north strip and east end
-------------------------------

The top's floorplan puts the partitions in two rows of four, with the spine between the rows and a strip along each
edge of the die. Column k (0 to 3, west to east) holds partitions k and k + 4. A hop is one partition pitch along the
spine or a strip, one crossing of a partition on M7 between the spine and the north strip, or one step between the
east end of the spine or the north strip and the east strip. No path of the top that is timed in one core cycle
spans more than one hop, so every transfer between columns goes from register to register.

Spine stages
~~~~~~~~~~~~

The distributor's spine register (stage 0) lies at column 0 and drives the ``dist_`` ports of columns 0 and 1.
Stage 1 at column 1 copies stage 0 one cycle later and drives column 2, and stage 2 at column 2 copies stage 1
and drives column 3. The register of bit b of each stage lies beside the pin of bit b of its column, so that
each bit travels one pitch from stage to stage and the spine carries one copy of the bus at every cut. Every field of a transfer, ``dist_valid`` included, travels through the same stages, so a
transfer reaches column k fwd(k) = 0, 0, 1 and 2 cycles after it reaches column 0. A step broadcast and a symbol
start are still one transfer each, and every partition receives its own transfers in the order in which they
were sent.

``dist_credit`` and ``dist_host_credit`` of column k pass through ret(k) = k registers, one for each hop, before
the distributor's credit registers. The ``bist_`` broadcast takes the same stages as the ``dist_`` bus.

Output link
~~~~~~~~~~~

A partition sends the item that it presents at an edge where ``coll_valid`` and ``coll_ready`` are both 1. The
item stays in the partition until its outcome arrives. A one-cycle pulse on ``coll_ack`` means that the collector
has kept it, and a tone's output entry is freed. A pulse on ``coll_nack`` means that it was dropped, and the
partition presents it again. While a sent item waits for its outcome, ``coll_valid`` is 0. An outcome is sampled
at the second edge after the send at the earliest. The start credit's count of output entries frees an entry on
``coll_ack``.

A host response holds no output entry. The partition presents it only in a cycle in which no item is in flight,
the tone at the head of its buffer, if any, has been sent before, and no result reaches the output buffer at the
edge that ends the cycle or at either of the two edges after it. It takes the response back from the link when a
result is due, and presents it again under the same rule. A tone that has been dropped lets a
response go first, so that host commands complete while the output is stalled. The east end keeps every response, so a
response's outcome comes from its column control at the second edge after the send. Its host command credit is
returned on ``dist_host_credit`` in the cycle after its ``coll_ack``.

Collector
~~~~~~~~~

The collector is a conveyor of four registers, C0 to C3, one at each column in the north strip, followed by the
output register and the host response register in the east strip. Both rows' partitions have their ``coll_`` pins
on the edge that faces the spine, and their links cross the north row to the conveyor on M7. Each conveyor
register holds one item (valid, response flag, parity, 236 data bits and the sending partition's index) and
passes it on at every edge. C0 takes only column 0's partitions, and C(k) takes column k's partitions in any cycle
in which C(k-1) is empty. Items never stop in the conveyor. As in the spine, the register of bit b of C(k) lies
beside the pins of bit b of column k's partitions.

The column control of column k lies in the spine beside the partitions' pins. Whether the slot that reaches C(k) is
empty is held in a register at column k (the free-slot register), whose input column k-1 forms from its own copy of
C(k-2)'s valid bit and its partitions' sends, so the slot is known one cycle ahead within one hop. In a cycle in
which the slot is empty, both partitions get ``coll_ready`` unless both present an item. Then only one of them gets
it: a tone before a response, and otherwise the north partition. ``coll_ready`` therefore follows both partitions'
``coll_valid`` and ``coll_resp`` within the cycle, through a few gates of the column control, and the partitions
drive both from their link registers. No two items ever share a slot. A partition that presents an item and gets no
``coll_ready`` keeps presenting it, and the item is sent at the next edge that grants it, one cycle later when the
slot stays empty.

A response that lost to a tone is owed the next slot, and the column control holds its partner's ``coll_ready`` low
until the response has been sent. Without that a stalled output would keep a response behind a tone that the east
end drops each time. C(k) keeps a copy of this flag with the same next state, so that it takes the granted item
without reading ``coll_ready``. A response's outcome comes from its column control and is always an acknowledge. A
tone's outcome comes from the east end, so ``coll_nack`` stands only for a tone dropped at a stalled output.

A response sent into an empty slot at column k can take it from a tone of a column further east that would send
into the same slot a cycle or more later. That tone would then wait for every later item of its burst from the
west. Columns 0 to 2 therefore each have a response hold-off between the partitions' links and the column control
and C(k). A partition's start credit comes 5, 6, 8 or 10 edges (columns 0 to 3) before the first edge at which its
tone can be sent, and the tone due lane carries the credits west, one register for each hop: the hold-off of column
k registers the credits of column k+1 together with the lane register of column k+1, so that a credit of column j
reaches it j - k edges after the partition's pin. For 12 cycles after each credit in its lane register, the
hold-off keeps its partitions' responses from the column control and C(k), and their
``coll_ready`` is 0. An in-order tone of a column further east first wants its slot at column k four to eight
cycles after its credit reaches that register, so no response takes it unless the tone has waited more than five
cycles for a slot. A response owed the next slot is not held off, since its partner's ``coll_ready`` is held until
it has been sent. The hold-off keeps copies of the owed flag and of the free-slot register with the same next
states.

The credits of the partitions further east can follow each other closer than 12 cycles for as long as tones
stream, in column 0 at every even spacing below about six cycles a tone. Each hold-off therefore counts the cycles
in which one of its partitions presents a response while it is held off, and after 24 such cycles it holds no
response until the notice of that response passes the column control. Only one host command is outstanding, so
the count belongs to that command's response. A response let through in this way takes the next free slot, which
can be the slot of an in-order tone further east. With ``tone_out_ready`` low no new credits come once the output
buffers are full, so the hold-off ends and host commands complete while the output is stalled.

The east end takes each item that leaves C3. A response goes to the host response register, which is always free
because only one host command is outstanding. A tone goes to the output register when it is empty or when its tone
leaves at the same edge (``tone_out_valid`` and ``tone_out_ready`` both 1), and is dropped otherwise. For each
item the east end sends an outcome, acknowledge or drop with the partition's index, westward through one register
for each hop to the column controls, which pass it to the partition as ``coll_ack`` or ``coll_nack``. With
``tone_out_ready`` held high nothing is dropped. When the output stalls, the partitions' output buffers hold the
results and send them again until they are kept, so no vector is lost or duplicated on a stall of any length.
Each partition has at most one item in flight, so its own order is kept. The order across partitions is free.

The host response register keeps its word until the next response. The command bridge learns of a response, and
the MBIST sequencer of a partition's fail flags, from a notice (valid and the word's bits [7:0]) that travels to
them through one register for each hop. For a memory command the APB half copies the response word from the
host response register. The MBIST result and the core status come from the command bridge's own registers.

Three crossings of held data into the other clock's domain span several hops: the command payload into spine
stage 0, the host response word into the APB half, and the MBIST result and core status into the APB half. The
payload is stable for at least three core cycles before the distributor reads it, and the response word for at
least the notice lane's cycles and the acknowledge's three ``apb_clk`` synchronizer stages before the APB half
copies it. Their constraints take those bounds.

Resets
~~~~~~

The core reset synchronizer lies at the centre of the spine. Every unit of the top takes the reset from its
third stage through three registers, one for each hop and more for a unit that lies nearer, so that all of them
enter and leave reset at the same edge. ``tone_in_ready``, ``tone_out_valid`` and ``peak_ready`` are 0 after the
seventh edge at which ``core_rst_n`` is sampled low and until the seventh edge at which it is sampled high again
(three synchronizer stages, three registers and the port's own register). Each partition of column k takes the
reset through 3 + fwd(k) registers of the top, so that it leaves reset fwd(k)
cycles after the distributor and before any transfer sent after the distributor's reset can reach it.

Peak report lane
~~~~~~~~~~~~~~~~

The peak report register at the east pins and the engine's first stage in the west strip are joined by three
registers, one for each hop. ``peak_ready`` and the lane's registers take the core reset through as many stages as
the engine's first stage does, so a report is taken only while the logic that judges it is out of reset.

Latency
~~~~~~~

A tone of column k reaches its partition's input register fwd(k) cycles after a tone of column 0 would, and its
result reaches the output register 4 - k cycles after it leaves the partition. For every tone of a full-rate
symbol in interleaved order with ``tone_out_ready`` held high, block latency is 44 cycles for column 0 (partitions
0 and 4) and 43 for the others when no two results meet in the conveyor. A result that finds its slot taken waits
one cycle, and in the workload's bursts of eight tones on consecutive cycles each later result meets the one
before it once, which gives 44 cycles for every tone. A replay in the conveyor can make a tone meet one more item,
which adds one cycle. A host response is held off while a tone of a column further east is due (see Collector), so
in such bursts it takes no slot that an in-order tone needs, and adds no cycle. Only a response that has been held
off for 24 cycles can take such a slot. That happens in streams whose credits keep the hold-off on, in which tones
come at least four cycles apart and no two results meet, so the tone that loses its slot sends in the next one and
takes at most 44 cycles. Tone 0 after a symbol start sent in the cycle before it takes 45. The limit is 46.

A partition starts at most one tone every 36 cycles, and the credit loop of column k takes 4 + ret(k) + fwd(k)
cycles (4, 5, 7 and 9). Each partition therefore returns its start credit in cycle 32 - ret(k) - fwd(k) of its tone
(32, 31, 29 and 27), with k taken from ``part_index`` bits [1:0], so that a tone sent at once reaches the input
register in cycle 36 in every column, and throughput stays at 222.2 Mtone/s.

Flop budget
~~~~~~~~~~~

The top has four scan chains of at most 1,200 flops. Chain 3 holds the APB domain's flops and chains 0 to 2 the
core domain's, which must therefore stay within 3,600. The counts below are those of the synthesized netlist
(``build/flow/palawan_thp/1_synth.v``, ``make top-synth``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Unit
     - Flops
     - Of which
   * - APB register file, table and synchronizers
     - 894
     - chain 3
   * - distributor with spine stage 0
     - 470
     - input register 204, stage 0 219
   * - spine stages 1 and 2
     - 452
     -
   * - credit return registers, BIST broadcast stage 0, reset synchronizers and copies
     - 71
     -
   * - peak engine
     - 806
     - correlations 512, multiples 4 x 26, quadrants 64
   * - peak report register and lane, ``peak_ready``
     - 134
     -
   * - command bridge (core half), MBIST sequencer, enable synchronizer and request
     - 136
     -
   * - conveyor C0 to C3
     - 976
     - 4 x 244
   * - column controls, outcome lane, notice lane
     - 99
     -
   * - response hold-offs and tone due lane
     - 44
     - columns 0 to 2, 14 + 15 + 15
   * - output register and host response register
     - 366
     - 238 + 128
   * - core total
     - 3,554
     - limit 3,600 on chains 0 to 2

Cut into three stripes at placement, the core flops give chains of 1,184 or 1,185. In the layout the hold-offs'
registers follow their column controls' reset copies, in chains 1 and 2, which hold 1,199 and 1,185 flops against
1,170 in chain 0.

Throughput
----------

Eight partitions at one tone every 36 cycles start 222.2 million tones a second. A symbol needs 4,096 tones and
up to 96 replays, 4,192 in all, so 48,000 symbols a second need 201.2 million.

Reserved tones and the peak engine
----------------------------------

The reserved-tone table has 32 entries. Entry i lies in partition i/4 and uses that partition's slot i mod 4.
Each partition stores, for each parity p and slot s, the input vector (192 bits) of the last reserved tone
captured there, a captured bit, a step S[k] for each line (real and imaginary, saturating at -3 and +3), and a
stepped bit for each line.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event at the partition
     - Effect on slot [p][s]
   * - symbol start of parity p
     - for every slot of parity p: captured, every step and every stepped bit cleared
   * - reserved tone (kind 1)
     - vector stored, captured set, steps and stepped bits cleared; the tone is precoded with zero steps
   * - step (kind 3) for line l
     - for each captured slot of parity p whose stepped bit for l is clear: step of line l += the broadcast's
       delta for the slot (saturating), stepped bit for l set. Otherwise no change
   * - replay (kind 2)
     - if captured: the stored vector is precoded again with the slot's steps and sent with the index carried by
       the replay and parity p, and every stepped bit of the slot is cleared. If not captured: no output, and the
       start credit is returned as usual
   * - any event arriving while a replay of the same slot is in flight
     - applies to the slot's stored state only; the replay in flight uses the steps read at its cycle 0

Peak reports
~~~~~~~~~~~~

The engine takes one peak report a cycle. ``peak_ready`` is driven from a flop beside the pins that copies the
core reset as the report lane and the engine's first stage see it, so it is 1 exactly while the logic that takes
and judges a report is out of reset. Reports are registered beside the pins and cross the die in the report lane, and a report taken at an edge e is judged at edge e + 6 against the window and
round count that hold after that edge. A report of parity p is accepted when the report window of parity p is
open and fewer than three rounds of parity p have ended. Every other report is dropped and counted. The window
of parity p opens when tone 4095 is accepted with parity p, and closes in the cycle after the next symbol start of parity p is sent. Closing the window also clears parity p's
round count, its correlations and its line, and cancels its replay requests that were not yet sent. While the
core is not ENABLED every report is dropped and counted, and every window is closed.

For an accepted report with line l, sample index n and peak value v, and for each valid table entry i with tone
index k_i, the phase is (k_i * n) mod 8192 and the quadrant q is its two top bits. With sv the sign of v (+1, 0 or
-1), the real correlation C_r[i] moves by +sv when q is 0 or 3 and by -sv otherwise, and the imaginary C_i[i] by
+sv when q is 0 or 1 and by -sv otherwise. Both saturate at -7 and +7.

The engine keeps its correlations, current line and round count separately for each parity, since the windows
of both parities can be open at once. A round of parity p is the run of accepted reports of parity p that ends with a report whose last bit is set. The
engine keeps the line of the current round, which the round's first report sets without a broadcast and the
end of the round clears. When an accepted report names another line than the current one,
and when a report ends a round, the engine sends one step broadcast for the current line (before the new report
is counted), with delta -sign(C_r[i]) and -sign(C_i[i]) for each entry, and then clears every correlation. A
report that ends a round is counted before its broadcast. After the broadcast that ends a round, the engine
requests one replay for each valid table entry, in the order of slot 0 of partitions 0 to 7, then slot 1, and so
on, and the round count of parity p grows by one. A replay is requested for every valid entry, captured or not. A step
broadcast whose deltas are all zero still sets the stepped bits of its line. Steps add up over the rounds of a
symbol, since a replay clears only the stepped bits. Accepting tone 4095 while its window is already open
changes nothing. Replays wait for start credits like tones, ahead of input tones,
but never take the credit of the partition for which ``tone_in_ready`` has already been raised, so a replay never
delays an accepted tone.

The IFFTs report the peaks of a round after they have received that round's replays. Reports of a round that
arrive while replays of the previous round of the same parity are still waiting are accepted, and whether their
steps reach those waiting replays is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns, 10 ns in scan shift
     - everything but the APB register file and table
   * - ``apb_clk``
     - 10 ns
     - APB register file, reserved-tone table, APB half of the command handshake

The clocks are asynchronous. Every control flop has a synchronous reset, and the data registers named below hold no reset. ``core_rst_n`` and ``apb_rst_n`` are
asynchronous inputs, each taken through a three-flop synchronizer of its own domain. The core reset then reaches
every unit and partition through the registers given under Resets above, and every unit is in reset for at least
as long as ``core_rst_n`` is low. SRAM contents survive both resets. Their contents at power-up are unknown, so every word that a tone reads
must be written first, by host commands or by an MBIST command, which leaves the checkerboard background, not
inverted, in every word of every macro.

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk``
cycles. Both may be asserted at any time, alone or together, and released in any order.

Core reset alone
~~~~~~~~~~~~~~~~

Every core flop returns to its reset state: tones in flight, stored reserved-tone slots, steps, peak-engine state
and MBIST state are lost, the parity is 1, and the dropped-report count is 0. While the core is in reset,
``tone_in_ready``, ``tone_out_valid`` and ``peak_ready`` are 0. The APB domain sees STATUS.ENABLED fall.
A command outstanding across the reset that the core had not yet acknowledged is executed again by the core
after the reset (a memory write is written again, an MBIST march starts again) and then completes as usual. A
command that the core had already acknowledged keeps its acknowledge and its held response through the reset,
so the APB half takes that answer and the command is not executed twice. The flops that hold the command, the
response and the table are data registers without a reset, because the other domain may still be reading them. The table and CTRL are unchanged, and the core is
ENABLED again once CTRL.ENABLE is seen.

APB reset alone
~~~~~~~~~~~~~~~

Every APB flop returns to its reset state, except that the table is cleared only once the core has released it.
While the APB domain is in reset, ``apb_pready`` is 0. The core domain takes ``apb_rst_n`` through a three-flop
synchronizer of its own and holds its enable request low while the pin is low, so a CTRL.ENABLE that has not yet
taken its reset value (at power-up) never reaches the core. CTRL.ENABLE falls to 0, and the core disables as
described under Enable below, so it reports ENABLED 0 once the accepted tones and the replays already sent have been
precoded. Until that report arrives, STATUS.CLEARING is 1 and the table keeps its contents, so no table entry
changes while the core reads it. A command outstanding in the core domain is finished there and its answer is
discarded: the APB half starts with BUSY 1 and falls to BUSY 0 only when the core has closed the old handshake, so a
new command can never be matched with an old answer.

Enable
~~~~~~

CTRL.ENABLE is synchronized into the core by three flops and registered once more, together with the APB reset
term, before the distributor and the peak engine read it. On a rising ENABLE the core starts taking tones and
reports ENABLED 1.

On a falling ENABLE, and in the same way after an APB reset, the core stops taking tones, closes the report windows
and cancels unsent replays. The distributor's enable state then falls at the first edge at which the input register
is empty, ``tone_in_ready`` is low, the peak engine is idle and at least 40 edges have passed since the last edge at
which the distributor sent a tone, a reserved tone or a replay to a partition. Every such send starts the count
again, and the core reports ENABLED 0 once the state has fallen. The 40 edges cover a tone of column 3 from its send
to its partition's output register (one edge into the input register, fwd(3) = 2 spine stages and 37 cycles of
schedule), since a partition never stalls a started tone. ENABLED therefore falls once every accepted tone and every
replay already sent has been precoded. Their results may still wait in the output buffers and leave afterwards.

Stored slots survive a disable. A full symbol captures the slot of every valid entry again before its window opens,
so replays after the next enable use the new table's vectors. A symbol that leaves out a reserved tone can replay
that slot's older vector, which is a known weakness of this design. The table can be written only while both
CTRL.ENABLE and STATUS.ENABLED are 0.

Command handshake
~~~~~~~~~~~~~~~~~

Commands cross from the APB domain to the core by a four-phase handshake with held data. The APB half raises
request with the command held; the core takes it, executes it and raises acknowledge with the response held; the
APB half copies the response and lowers request; the core lowers acknowledge. BUSY is 1 from the CMD write until
the acknowledge is seen low again. The APB half's copy of acknowledge resets to 1, so after an APB reset it waits
for the core to lower acknowledge before it takes another command.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0, ``core_clk`` 1.0 ns
   * - ``mbist``
     - as ``func``, with BIST select 1
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, both clocks 10 ns

Clock gates are ICG cells behind the wrapper ``thp_clock_gate``, with their test enable on ``test_mode``. The
clock tree has no multiplexer.

MBIST
-----

The MBIST command runs March C- with a solid and then a checkerboard background on all 64 macros at once:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where 0 and 1 are the background and its
inverse. That is 10 operations a word, 2 x 10 x 256 = 5,120 operations, one a cycle, plus the broadcast pipeline.
The sequencer first clears every fail flag. After the march it reads each partition's eight flags with a status
read into a 64-bit result, which becomes the command's response. The number of cycles from the command's arrival
in the core domain to its response is at most 6,000. MBIST destroys the memory contents, so the host writes them
again afterwards. The core refuses an MBIST command while ENABLED.

RTL freeze
----------

The RTL of both levels is frozen at commit ``8ca364c``, the last RTL change before the first full pass of both
levels to GDS. A later change to ``rtl/`` must name its reason (a report, a review finding or a failing test) in
its commit message and in the run record that shows it.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - Each strip's units, the output queue's entries and the response register take the core reset from a copy
       of their own (``thp_reset_copy``), which registers the synchronizer's second stage and so equals the
       synchronized reset in every cycle.
     - ``t-route-1``: the reset net from the synchronizer at the centre of the die set 2,500 of the 3,652 failing
       endpoints, down to -489 ps at SS.
   * - The host responses of each row are registered in their strip before the and-or of the two rows. A
       response reaches the command bridge one cycle later.
     - ``t-route-1``: the north row's responses into the response register, -505 ps at SS.
   * - The reserved-tone table with its duplicate check and read port is a unit of its own (``thp_tone_table``),
       so that it can be placed beside the distributor and the peak engine. Its behaviour is unchanged.
     - ``t-route-1``: 6,452 of the 9,147 routing violations in the 50 um square at the south-west corner, where
       the table's wires turned into the west strip.

   * - The host responses are registered for each pair of partitions in its strip instead of once for the row.
       The response latency is unchanged.
     - ``t-route-2``: ``u_part3`` -> the north row's response register, -301.3 ps at SS, since one register for
       four partitions leaves the far partition most of a cycle of wire.
   * - Each strip's grant (``|ready_strip``) has a copy of its own (``thp_flag_copy``, the same next state and
       reset), which drives the merge register's clock gate and the output queue's grant estimate.
     - ``t-route-2``: ``ready_strip`` -> merge clock gate -318.2 ps, ``ready_strip`` -> grant estimate ->
       ``last_grant`` -218.9 ps at SS, both through an or of four registers spread along the row.
   * - The output queue's entries select the south strip's tone when the south strip is valid and either the
       north strip is not or the south strip goes first. An entry loads only on a push, when exactly one strip is
       taken, so the select equals the south strip's take there without reading the count.
     - ``t-route-2``: ``valid_q`` -> take -> entries, -145.7 ps at SS on 712 endpoints.
   * - Each strip computes its grant estimate in a unit of its own (``thp_grant_estimate``), from the same
       registers as before, instead of one estimate for both strips. The grants are unchanged.
     - ``t-place-10``: ``g_strip[0].valid_q`` -> ``ready_strip`` -271.9 ps at SS after the tree, through the
       estimate's gates placed by the queue at the east end and back, with 660 ps of repeated wire.
   * - The output and-or reads four copies of the read select (``thp_flag_copy``, whose reset value is now a
       parameter), each for a quarter of the output bits.
     - ``t-place-10``: ``read_select`` -> ``tone_out_data`` -101.4 ps at SS, one register driving 711 gates.
   * - The host responses are registered for each partition, under a clock gate that the partition's response
       flag enables, and the and-or of the words follows the registers. The response latency is unchanged.
     - ``t-place-10``: ``u_part3`` -> its pair's response register -182.7 ps at SS after the global route, the
       response flag reaching 128 and-or gates along the strip.
   * - The collector is a conveyor of one register per column along the north strip, with acknowledge and drop
       of every item from the east end, and the partitions' output links move to the edge that faces the spine.
       The spine gets two stages for columns 2 and 3, the credits, the BIST broadcast, the resets and the peak
       reports a register for each hop. Host responses take the conveyor. Each partition returns its start credit
       earlier by the length of its column's loop, and keeps each sent item until its outcome arrives. The peak
       engine forms its phases from the registered report instead of registering 16 bits of partial sums for each
       entry.
     - ``t-route-4``: -230.7 ps at SS in the collector, the grant registers at each strip's east end reaching the
       far partitions' ``coll_ready`` in one cycle; ``t-route-5``: 1,901 routing violations after 13 iterations
       with 1,024 response flops in the strips; ``t-place-12``: ``u_dist`` -> ``u_part3`` ``dist_valid``
       -118.7 ps; check-floorplan-top: three core chains of 1,510 flops against 1,200.
   * - The core's enable request is a register after the synchronizer of CTRL.ENABLE and the APB reset term, so
       the core sees a change of ENABLE one cycle later. The peak engine's multiples register has four copies,
       each feeding the phase sums of eight consecutive entries, and its function is unchanged.
     - ``t-place-17``: ``u_control/u_enable_sync/chain[2]`` -> ``u_dist/ready_q`` -90.0 ps at SS after the global
       route's repair, about 20 levels through ``run``, the engine's acceptance and ``step_soon``, and -28.9 ps
       into ``u_peak/pending``. ``t-place-15`` and ``t-place-17``: ``u_peak/u_multiples/q`` -> ``s3_quadrant``,
       -31.8 ps on 18 and -40.0 ps on 29 endpoints, one register driving 32 entries through BUFx2 cells.

Commit ``cec269b`` also gave the spine register a copy for partitions 2, 3, 6 and 7 at the centre of the spine,
for the -312 ps from the spine register to the east partitions' inputs in ``t-route-1``. The copy was taken out
again, because its inputs doubled the horizontal wires in the west half of the spine and the global route
overflowed on 4,014 gcell edges (``t-place-6``).

Commit ``3718753`` first gave the grant estimate a copy of both strips' grants beside the output queue's control.
That copy was taken out again in ``4080510``, because the estimate also reads both strips' valid flags, which
stay in the strips, and the loop crossed the die three times (-583.8 ps at SS after the tree, ``t-place-8``).
