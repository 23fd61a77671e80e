Palawan-THP interface
=====================

This document gives everything that is seen at the ports and registers of the two levels, ``palawan_thp`` and
``thp_partition``. Times are in cycles of ``core_clk`` unless stated. A transfer on a valid/ready link takes place
at a rising clock edge at which both signals are sampled high. Once valid is high, the sender holds valid and data
until the transfer, except where stated for ``coll_``.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks
   * - ``tone_in_valid``
     - in
     - 1
     - input tone vector valid
   * - ``tone_in_ready``
     - out
     - 1
     - input tone vector ready, driven by a register
   * - ``tone_in_data``
     - in
     - 204
     - input tone vector (format below)
   * - ``tone_out_valid``
     - out
     - 1
     - precoded vector valid
   * - ``tone_out_ready``
     - in
     - 1
     - precoded vector ready
   * - ``tone_out_data``
     - out
     - 236
     - precoded vector (format below)
   * - ``tone_out_parity``
     - out
     - 1
     - symbol parity of the vector, under the same valid and ready
   * - ``peak_valid``
     - in
     - 1
     - peak report valid
   * - ``peak_ready``
     - out
     - 1
     - peak report ready, registered, high exactly while the report lane and the engine are out of reset
   * - ``peak_data``
     - in
     - 32
     - peak report (format below)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control, on ``apb_clk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - high in every access phase once the APB domain is out of reset (no wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - transfer refused (see the register map)
   * - ``test_mode``
     - in
     - 1
     - scan test mode; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 52
     - scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - scan chain outputs

Scan chains 0 to 2 of the top hold core flops, chain 3 holds APB flops. Chain 4 + 6p + c is chain c of partition p
(p = 0 to 7, c = 0 to 5). In the RTL, chains 4 to 51 are wired through to the partitions, whose own
``scan_out`` is driven low, and the top's ``scan_out[3:0]`` are driven low with ``scan_in[3:0]`` unread. Chains
are stitched by the flow.

Tone input vector
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [24k+11:24k], k = 0 to 7
     - real part of line k's sample, 12-bit two's complement
   * - [24k+23:24k+12]
     - imaginary part of line k's sample
   * - [203:192]
     - tone index t, 0 to 4095

Tone t belongs to partition t[11:9] at local tone t[8:0].

Precoded output vector
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [28k+13:28k], k = 0 to 7
     - real part of line k's precoded sample, 14-bit two's complement
   * - [28k+27:28k+14]
     - imaginary part of line k's precoded sample
   * - [235:224]
     - tone index

``tone_out_parity`` gives the parity of the symbol that the vector belongs to (see the specification). A replayed
vector carries the same index and parity as the vector that it replaces. Vectors of one partition leave in the
order in which that partition started them. The order across partitions is free.

Peak report
~~~~~~~~~~~

A report is taken at every edge where ``peak_valid`` and ``peak_ready`` are both 1. It is registered beside the
pins, and the engine judges a report taken at edge e at edge e + 6 (see the specification).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - last report of the round
   * - [30]
     - symbol parity
   * - [29:27]
     - line
   * - [26:14]
     - sample index n, 0 to 8191
   * - [13:0]
     - peak value, 14-bit two's complement

APB register map
----------------

Every register is 32 bits. Bits not listed read 0 and ignore writes. An access to an address that is not listed
returns ``apb_pslverr`` (reads give 0, writes change nothing). ``apb_pready`` is high in the access phase of every
transfer, so a transfer takes two ``apb_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE: request to run the distributor and the peak engine
   * - 0x004
     - STATUS
     - RO
     - [0] BUSY: a command is outstanding. [1] ERROR: the last completed command was refused by the core.
       [2] ENABLED: the core domain runs with the table (see the specification). [3] CLEARING: the reserved-tone
       table is waiting to be cleared after an APB reset
   * - 0x008
     - CMD
     - WO
     - [2:0] OP: 1 memory write, 2 memory read, 3 MBIST, 4 core status. [6:4] PART: partition.
       [10:8] MACRO: 0 to 5 coefficient macros u_coef0 to u_coef5, 6 u_load0, 7 u_load1. [23:16] ADDR.
       A write while BUSY is 1, or with another OP, is refused with ``apb_pslverr`` and changes nothing
   * - 0x010 to 0x01C
     - WDATA0 to WDATA3
     - RW
     - write word bits [31:0] to [127:96] for a memory write
   * - 0x020 to 0x02C
     - RDATA0 to RDATA3
     - RO
     - response of the last memory read or core status command, bits [31:0] to [127:96]
   * - 0x030, 0x034
     - MBIST0, MBIST1
     - RO
     - MBIST fail flags of the last MBIST command: bit 8p+m of the 64-bit value (MBIST0 holds bits [31:0]) is
       macro m of partition p, 1 for a failure
   * - 0x100 + 4i, i = 0 to 31
     - TABLE0 to TABLE31
     - RW
     - reserved-tone table entry i: [11:0] TONE, [31] VALID

A command is posted: the write to CMD returns at once and sets BUSY. The host polls STATUS until BUSY is 0, then
reads ERROR and the response registers. RDATA is written by memory read and core status commands only, MBIST0
and MBIST1 by MBIST commands only. A memory write sends WDATA0 to WDATA3 as the word (for u_load0 and u_load1 only
bits [63:0] are stored). The core status response gives in RDATA0 [15:0] the count of dropped peak reports
(saturating at 65535, cleared by a core reset) and in RDATA0 [16] the core's own ENABLED state.

ERROR is written by every completed command: 0 when the core accepted it, 1 when it refused it. Writes to
read-only registers are ignored without ``apb_pslverr``, and CMD reads 0.

A memory write and a tone that reads the same word meet on one SRAM port. The write takes a cycle in which the
tone schedule does not use that macro, so the tone is never delayed. A tone whose read comes after the write's
SRAM cycle sees the new word and an earlier read sees the old one. Which of the two a tone in flight gets is
free, but every tone accepted after the write's response has reached the APB domain (BUSY 0) sees the new word.
To change the coefficients of a group exactly between two tones, the host disables the block first. A memory
read returns the word left by the last write whose response came before it.

The core refuses a command (ERROR set,
nothing else changed) in one case: an MBIST command while the core is
ENABLED. Memory write and read are accepted at any time, and take an SRAM cycle that tone processing leaves free.
While tones stream at any rate up to the rated throughput, a memory command completes (BUSY 0) within 400 core
cycles of its CMD write. Of that time its response waits at most 24 cycles in the collector's hold-off, so no
stream keeps a command outstanding.

A write to TABLEi is refused with ``apb_pslverr`` and changes nothing when any of these hold: CTRL.ENABLE is 1,
STATUS.ENABLED is 1, STATUS.CLEARING is 1, or the written VALID is 1 and either TONE[11:9] differs from i/4
(integer division) or another entry with VALID 1 holds the same TONE. Writing VALID 0 is otherwise always
accepted. All entries are invalid after an APB reset. Right after an APB reset, STATUS reads BUSY 1, ENABLED 1 and
CLEARING 1 until the core's state has crossed into the APB domain, which takes a few ``apb_clk`` cycles once the
core has released the table and closed any old command. The host polls STATUS until BUSY and CLEARING are 0.

Partition ports
---------------

One partition constraint set serves all eight placements. The ``dist_`` bus and the ``bist_`` bus are shared by
all partitions on the spine, each partition has its own ``dist_valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by the top's reset pipeline
   * - ``part_index``
     - in
     - 3
     - static index p of the placement, tied at the top
   * - ``dist_valid``
     - in
     - 1
     - a transfer from the distributor; there is no ready
   * - ``dist_kind``
     - in
     - 3
     - transfer kind (table below)
   * - ``dist_slot``
     - in
     - 2
     - reserved-tone slot, 0 to 3
   * - ``dist_parity``
     - in
     - 1
     - symbol parity
   * - ``dist_data``
     - in
     - 204
     - payload (table below)
   * - ``dist_credit``
     - out
     - 1
     - one-cycle pulse that returns the start credit
   * - ``dist_host_credit``
     - out
     - 1
     - one-cycle pulse that returns the host command credit
   * - ``coll_valid``
     - out
     - 1
     - output link valid
   * - ``coll_resp``
     - out
     - 1
     - the output link carries a host response, not a tone
   * - ``coll_parity``
     - out
     - 1
     - symbol parity of the tone
   * - ``coll_data``
     - out
     - 236
     - precoded vector (format as ``tone_out_data``) or response
   * - ``coll_ready``
     - in
     - 1
     - the collector grants the item presented a slot. It may depend on ``coll_valid`` and ``coll_resp`` of both
       partitions of the column in the same cycle
   * - ``coll_ack``
     - in
     - 1
     - one-cycle pulse: the item last sent was kept
   * - ``coll_nack``
     - in
     - 1
     - one-cycle pulse: the tone last sent was dropped at a stalled output and must be presented again
   * - ``bist_active``
     - in
     - 1
     - MBIST owns the SRAM ports
   * - ``bist_op``
     - in
     - 2
     - 0 idle, 1 write, 2 read and compare, 3 clear the fail flags
   * - ``bist_addr``
     - in
     - 8
     - word address
   * - ``bist_background``
     - in
     - 1
     - 0 solid, 1 checkerboard
   * - ``bist_invert``
     - in
     - 1
     - invert the background
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - the partition's six chains

Distributor transfers
~~~~~~~~~~~~~~~~~~~~~

Each partition holds one start credit and one host command credit after reset, and the distributor assumes the
same. Kinds 0, 1 and 2 take a start credit, kinds 4, 5 and 6 a host command credit. Kinds 3 and 7 are sent to all
partitions by one transfer and take no credit. A transfer that needs a credit is never sent without it.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Kind
     - Name
     - Payload
   * - 0
     - tone
     - ``dist_data`` as the tone input vector; ``dist_parity`` is the symbol's parity
   * - 1
     - reserved tone
     - as tone; the vector is also stored in slot [``dist_parity``][``dist_slot``]
   * - 2
     - replay
     - [203:192] tone index; slot [``dist_parity``][``dist_slot``] is precoded again
   * - 3
     - step
     - [4i+1:4i] real and [4i+3:4i+2] imaginary step of reserved-tone entry i (i = 0 to 31), each -1, 0 or +1
       as 2-bit two's complement; [130:128] line; ``dist_parity`` the parity. Partition p uses entries 4p to 4p+3,
       entry 4p+s being its slot s
   * - 4
     - memory write
     - [127:0] word, [135:128] address, [138:136] macro
   * - 5
     - memory read
     - [135:128] address, [138:136] macro
   * - 6
     - status read
     - none
   * - 7
     - symbol start
     - ``dist_parity`` is the parity of the symbol whose tone 0 follows

Collector transfers
~~~~~~~~~~~~~~~~~~~

An item, a tone or a response, is sent at an edge where ``coll_valid`` and ``coll_ready`` are both 1. The collector
grants a slot to one partition of a column at a time, and ``coll_ready`` may therefore depend on ``coll_valid`` and
``coll_resp`` of both partitions of the column within the same cycle. A partition must not make ``coll_valid`` or
``coll_resp`` depend on ``coll_ready`` combinationally. A tone that gets no ``coll_ready`` stays presented and is
sent at a later edge that grants it. In columns 0 to 2 a response gets no ``coll_ready`` for 12 cycles after a
start credit (``dist_credit``) of a partition further east reaches the column (see the specification, Collector),
and it stays presented in the same way. After 24 cycles of being presented and held off in this way, a response
is no longer held off. The collector therefore also relies on the start credit's timing.

The partition keeps a sent item and holds ``coll_valid`` at 0 until exactly one of ``coll_ack`` and ``coll_nack``
has pulsed. The outcome is sampled at the second edge after the send at the earliest, and a response's outcome at
exactly that edge. After ``coll_ack`` the item is gone. ``coll_nack`` comes only when the collector has dropped a
tone at a stalled output, and the partition then presents the same tone again, with the same data. A response is
always acknowledged. ``coll_ack`` and ``coll_nack`` never pulse while no item is in flight. A response is presented
only between tones (see the specification, Output link), and a tone that has been dropped lets a response go first.
Each host command gives exactly one response, and its host command credit returns on ``dist_host_credit`` in the
cycle after the response's ``coll_ack``. The response data is the word read for a memory read ([127:0]; for u_load0
and u_load1 [63:0]), zero for a memory write, and for a status read [7:0] the MBIST fail flags of the partition's
macros (bit m for macro m, numbered as in CMD.MACRO).

BIST broadcast
~~~~~~~~~~~~~~

While ``bist_active`` is 1 every SRAM of the partition takes the broadcast operation in the same cycle, and the
partition's own SRAM accesses wait. An operation of 1 writes the pattern, 2 reads the word and compares it with
the pattern, 3 clears all fail flags. The pattern bit b of the word at address a is
(``bist_background`` and (a[0] xor b[0])) xor ``bist_invert``. A compare that finds any bit different sets the
macro's sticky fail flag. The flags are cleared by operation 3 and by reset.
