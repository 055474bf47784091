Jerboa-FTE interface
====================

The engine keeps the flow table of one 200G port pair. Operations arrive on two
request lanes on ``core_clk``, each is hashed with CRC-32C and sent to one of four
shards, and the outcome leaves on the response lane that carried the request. A
32-bit AHB-Lite slave on ``hclk`` holds the configuration and reads the counters.
This document gives what is seen at the ports and registers. The internal plan,
with the pipeline and the floorplan, is in the Jerboa-FTE plan.

Operations
----------

A request carries an opcode, a 64-bit key, a 48-bit value and a 10-bit tag. The
response carries the tag, a status and a 48-bit value.

.. list-table:: Opcodes (``reqN_op``)
   :header-rows: 1

   * - Code
     - Name
     - Effect
   * - 0
     - LOOKUP
     - Returns the stored value of the key. Changes nothing.
   * - 1
     - INSERT
     - Stores key and value if the key is absent and there is room.
   * - 2
     - UPDATE
     - Replaces the value of a present key.
   * - 3
     - DELETE
     - Removes a present key.

.. list-table:: Status codes (``rspN_status``)
   :header-rows: 1

   * - Code
     - Name
     - Sent for
     - ``rspN_value``
   * - 0
     - MISS
     - LOOKUP, UPDATE or DELETE of an absent key
     - 0
   * - 1
     - HIT
     - LOOKUP of a present key
     - stored value
   * - 2
     - INSERTED
     - INSERT of an absent key that found room
     - 0
   * - 3
     - EXISTS
     - INSERT of a present key; the table is unchanged
     - stored value
   * - 4
     - UPDATED
     - UPDATE of a present key
     - value before the update
   * - 5
     - DELETED
     - DELETE of a present key
     - value of the removed entry
   * - 6
     - FULL
     - INSERT of an absent key when its bucket and the stash are full
     - 0

Code 7 is never sent. Every accepted request gets exactly one response, on its own
lane and with its own tag, unless a core reset discards it first. The tag is not
interpreted and may repeat.

Order
-----

Operations take effect in the order in which the top accepted them, across both
lanes. Two requests accepted on the same edge take effect lane 0 first. The
outcome of every operation is therefore that of a sequential table that applies
them in acceptance order, with the exceptions below, which all concern where an
entry is kept and never whether it is present.

* Responses of one shard on one lane leave in the order of its operations.
  Responses on different lanes, and of different shards on one lane, may
  overtake each other.
  While responses of several shards wait for one lane, the lane serves the
  shards in rotation. The response sent after one of shard s comes from the
  first of shards s+1, s+2, s+3 and s (mod 4) that has a response waiting.
* Whether an INSERT is FULL depends on the bucket layout, which the background
  mover changes under traffic. FULL is only returned when the key's current
  bucket and every stash entry of its shard are in use.
* A DELETE that meets its entry in the mover buffer is lost (see Mover below).

Hash and table
--------------

The hash is CRC-32C (polynomial 0x1EDC6F41, reflected input and output, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the eight key bytes, least
significant byte first. For the key 0x0706050403020100 the byte stream is
00 01 02 ... 07. ``crc[1:0]`` selects the shard and ``h = crc[17:2]`` is the
16-bit hash that is stored with the entry.

Each shard holds up to 256 buckets of four slots and a stash of ``STASH_DEPTH``
entries (12 in this design, chosen from the first synthesis). A shard at level ``L`` (4 to 8) with split pointer ``P`` (``P`` less
than 2^L) uses ``2^L + P`` buckets. Hash ``h`` maps to bucket ``b = h mod 2^L``,
or to ``h mod 2^(L+1)`` when ``b < P``.

* LOOKUP, UPDATE and DELETE search the four slots of the key's bucket and every
  stash entry, comparing all 64 key bits. A key is held at most once.
* INSERT of an absent key takes the lowest free slot of its bucket, else the
  lowest free stash entry, else returns FULL.
* Stash entries stay where they are when buckets split. They are found by key
  from any bucket.

Every bucket has a metadata word with the valid bit and a two-bit age of each
slot and a split record. The age is cleared by INSERT and counts UPDATEs of the
entry, saturating at 3; an UPDATE of an entry whose age is already 3 counts in the
``hot_updates`` counter. Stash entries carry no age, so an UPDATE of a stash entry
never counts there. The split record holds the level at which the bucket's
entries were last placed. When an operation reads a bucket whose record does not
agree with the level that the index used, the ``index_faults`` counter counts it.
Each such read counts once, whatever the opcode (a LOOKUP's read too), and so
does the mover's read of the bucket that it splits; the outcome of the operation
is that of the valid bits and slots read. It is zero in correct operation.

The metadata word of bucket ``b`` is word ``b`` of the shard's metadata macro
(``fakeram7_256x32``): bits [3:0] are the valid bits of slots 0 to 3, bits
[2i+5:2i+4] the age of slot i, [15:12] the split record and [31:16] zero. The
post-reset clear writes every bucket's word once, with the start level as its
split record and every other bit zero: no slot valid, every age 0. An operation
writes the metadata word of its bucket only when it changes a slot of it, once:
INSERT into a slot, UPDATE of a slot entry (also when its age stays 3) and DELETE
of a slot entry. A LOOKUP, and an INSERT, UPDATE or DELETE that acts on the
stash or returns EXISTS, FULL or MISS, writes no metadata. Operations on the
mover buffer (see Mover) change the buffer and write no macro.

In the low-power grade (``fte_shard_lp``) a macro's clock pulses only on edges
at which its ``ce`` is high. Each macro's clock passes a clock gate whose enable
is the register that drives the macro's ``ce``, and the gate is open while
``scan_en`` is high. The other configurations clock every macro on every edge.
Because a gate stuck open changes nothing at the ports, an assertion beside each
gate checks the rule in every testbench run outside reset.

The two-slot derivative (``fte_shard_pair``) keeps the slots of every bucket in
two ``fakeram7_256x256`` macros. Its ports, function and timing at the ports
are those of the other shards, cycle for cycle.

.. list-table:: Slot words of bucket ``b`` in the two-slot derivative
   :header-rows: 1

   * - Macro
     - Word
     - Bits [127:0]
     - Bits [255:128]
   * - pair 0 (``g_pair[0].u_pair``)
     - ``b``
     - slot 0
     - slot 1
   * - pair 1 (``g_pair[1].u_pair``)
     - ``b``
     - slot 2
     - slot 3

Each half holds its slot in the 128-bit layout of the other shards (key,
value, stored hash). The macros have no write mask, so a pass that writes a
slot writes the whole word of its pair. The target is the slot that the pass
writes, and its partner is the other half of the same word (slot ``t XOR 1``).

.. list-table:: Passes that write a pair macro
   :header-rows: 1

   * - Pass
     - Target
     - Target half
     - Partner half
   * - INSERT into a slot
     - lowest free slot of the meta word read by the same pass
     - the new entry
     - the partner slot as read by the same pass
   * - UPDATE of a slot entry
     - the slot whose key matched
     - the entry with its new value
     - the partner slot as read by the same pass
   * - mover write pass, low or high bucket
     - both pairs
     - the mover buffer's copy of the slot
     - the mover buffer's copy of the partner slot

No other pass writes a pair macro: a LOOKUP, a DELETE (which clears the valid
bit in the meta word only), an INSERT, UPDATE or DELETE that acts on the stash
or on the mover buffer or returns EXISTS, FULL or MISS, and the post-reset clear
(meta words only). The partner half of an INSERT or UPDATE is correct because
no other writer of the same bucket can reach its WRITE edge between the pass's
READ and WRITE edges (bucket hold), so the word read is the word in the macro.

In the derivative each pair macro and the meta macro has its own clock gate,
whose enable is the register that drives that macro's ``ce``, with the
low-power grade's rule and assertion: a macro's clock pulses only on edges at
which its ``ce`` is high, and the gate is open while ``scan_en`` is high. A read
clocks all three macros, an operation's slot write its pair macro and the meta
macro, and a mover write pass all three.

Mover
-----

When the mover is enabled (``CONFIG.MOVER_EN``) and ``L`` is below 8, a shard
splits bucket ``P`` into ``P`` and ``P + 2^L`` once its live entry count exceeds
``CONFIG.LOAD`` times ``2^L + P``. Each entry stays in its slot number and goes to
``P`` or ``P + 2^L`` by bit ``L`` of its stored hash. ``P`` then advances, and when
it reaches ``2^L`` it returns to 0 and ``L`` rises by one. At level 8 all 256
buckets are in use and the mover stops. A split takes one read and two writes of
the macros and runs under traffic.

Between the mover's read of bucket ``P`` and its first write, the mover buffer is
the current copy of ``P``. LOOKUP, INSERT and UPDATE of ``P`` act on the buffer.
A DELETE of ``P`` acts on the memory copy only. Its status and value are those of
the memory copy, which may be older than the buffer: a key inserted into the
buffer is a MISS, and a key updated there returns its value before the update.
A DELETE that finds its entry in the memory copy returns DELETED and lowers the
live entry count by one, but the entry stays in the buffer. Later operations of
``P`` during the split find it there at once, and the mover writes it back. This
is the behaviour of the frozen design. The late change makes such a DELETE act
on the buffer like the other operations: it takes its status and value from the
buffer and clears the buffer entry.

Latency and throughput
----------------------

A LOOKUP with no contention is loaded into the egress register on the 11th
``core_clk`` edge after the edge that accepted it, so with ``rspN_ready`` high it
is seen on ``rspN_valid`` during cycle 11 after acceptance. The limit is 13. The
engine sustains 1.6 operations per cycle on both lanes together with 20% inserts
and the mover running, from start level 4.

A shard holds four response credits per lane, and a credit returns at the
earliest nine cycles after its operation left INDEX, so a shard starts at most
four operations of one lane in any nine cycles. An operation that waits for a
response credit, a bucket hold, a reserved edge or its response lane is in
contention. Other latencies follow from the traffic and are not specified.

An operation enters the request queue of its shard on the second ``core_clk``
edge after the edge that accepted it when every older operation has entered by
then and its queue has room. Each lane passes its operations on in order, one an
edge. An operation that waits behind the other lane's oldest operation, which
waits for room in its own shard's queue, enters on the same edge as that
operation, provided no operation of that lane lies between them in acceptance
order and its own queue has room. Younger operations waiting behind the older
one make no difference, and the two lanes are alike in both roles. From its
entry, a LOOKUP with no contention in its shard or on its response lane is
loaded into the egress register on the ninth edge.

Top ports
---------

Every output is driven from a register. Every input is captured by a register,
except ``rspN_ready``, which enables the egress register through logic, and the
AHB-Lite address-phase inputs, which are decoded into the data-phase registers.

.. list-table:: Request lane n (n = 0, 1), ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reqN_valid``
     - in
     - 1
     - Request present
   * - ``reqN_ready``
     - out
     - 1
     - Registered. A transfer happens on an edge with valid and ready high
   * - ``reqN_op``
     - in
     - 2
     - Opcode
   * - ``reqN_key``
     - in
     - 64
     - Key
   * - ``reqN_value``
     - in
     - 48
     - Value for INSERT and UPDATE, ignored otherwise
   * - ``reqN_tag``
     - in
     - 10
     - Returned with the response

``reqN_ready`` may fall while ``reqN_valid`` is high. A request may be withdrawn or
changed while it is not accepted. Behind the registered ready, a two-entry skid
buffer absorbs the request of the edge on which ready falls.

.. list-table:: Response lane n, ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rspN_valid``
     - out
     - 1
     - Response present. Once high it stays high, with the fields stable, until taken
   * - ``rspN_ready``
     - in
     - 1
     - Response taken on an edge with valid and ready high
   * - ``rspN_tag``
     - out
     - 10
     - Tag of the request
   * - ``rspN_status``
     - out
     - 3
     - Status code
   * - ``rspN_value``
     - out
     - 48
     - Value as the status table gives

.. list-table:: Clocks, resets, AHB-Lite and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.1 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - 500 MHz fabric clock, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and scan mode. Both 0 in functional operation
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - Scan chains. Bits ``4s+3:4s`` serve shard s, 18 to 16 the spine's core chains, 19 the ``hclk`` chain

Resets
------

``core_rst_n`` clears every register of the core domain, the skid buffers,
queues, shards and counters included. Operations in flight are discarded without
a response. Within two ``core_clk`` edges of its fall ``reqN_ready`` and
``rspN_valid`` are low. After its rise, the core fetches CONFIG from the ``hclk``
side (see AHB-Lite registers), and each shard loads the start level and clears
the metadata of all 256 buckets, its stash and its mover buffer in 256 writes.
Only then does ``reqN_ready`` rise, at most 280 ``core_clk`` cycles after the
rise of ``core_rst_n`` with ``hresetn`` high, at the rated clocks (281 in the
1.2 GHz grade). The table is empty afterwards. The AHB-Lite side is not reset.
While the core is not ready, a counter read ends with an ERROR response, and
CONFIG can still be written.

``hresetn`` resets the AHB-Lite slave, CONFIG and COUNTER_SELECT to their reset
values, and abandons a pending counter read. The core keeps running with its
table and its current configuration. After its rise, the ``hclk`` side sends the
reset values of CONFIG to the core. MOVER_EN and LOAD take effect at the next
split. START_LEVEL takes effect only at the next post-reset clear. An AHB-Lite
transfer whose address phase ends on the first ``hclk`` edge after ``hresetn``
rises is accepted; its data phase is held with ``ahb_hreadyout`` low until the
slave has left reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, with ``core_clk`` and ``hclk`` running
     - synchronizer (2), registered shard copy (2), pipelines and credit loops, and the ``hclk`` side's view of the core state (3 ``hclk`` cycles)
   * - ``hresetn``
     - 4 ``hclk`` cycles, clock running
     - synchronizer (2), AHB-Lite data phase, handshake request

Both resets may be asserted together or alone, at any time, including in any
cycle of a configuration or counter transfer between the clocks.

AHB-Lite registers
------------------

Only word transfers (``ahb_hsize`` = 2) are supported. A NONSEQ or SEQ transfer
of another size ends with the two-cycle ERROR response, with no wait state
before it, and has no effect. ``ahb_haddr[1:0]`` are ignored. Unlisted addresses
read as zero and ignore writes, with an OKAY response. IDLE and BUSY transfers
get a zero-wait OKAY. Writes and reads of the listed registers other than
COUNTER_DATA complete without wait states. Writes to the read-only registers
are ignored with a zero-wait OKAY. Bits not listed read as zero, and CONFIG
reads back START_LEVEL as clamped.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A460100
     - Engine identifier and version
   * - 0x004
     - CONFIG
     - RW
     - 0x00002104
     - [3:0] START_LEVEL, written values clamp to 4..8; [8] MOVER_EN; [14:12] LOAD, entries per bucket in use before a split (0 splits whenever any entry is live)
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] CORE_READY, which follows within three ``hclk`` cycles the core's ready state, set one ``core_clk`` edge before ``reqN_ready`` first rises after a core reset; an ``hresetn`` alone does not clear it; [1] CONFIG_BUSY, 1 from a CONFIG write or an ``hresetn``, and while the core fetches CONFIG after a core reset, until the core holds the configuration and the transfer has ended
   * - 0x00C
     - COUNTER_SELECT
     - RW
     - 0
     - [2:0] UNIT (0 to 3 shard, 4 spine; UNIT 5 to 7 read as zero); [12:8] INDEX
   * - 0x010
     - COUNTER_DATA
     - RO
     - none
     - A read fetches from the core, with wait states, the counter selected at the end of its address phase, including by a write of COUNTER_SELECT that ends there. ERROR when CORE_READY is low at the address phase or falls before the value arrives

Every write of CONFIG is sent to the core whole. After a core reset the core
fetches CONFIG, before its clear, within 6 ``hclk`` cycles of the rise of
``core_rst_n`` with ``hresetn`` high, at the rated clocks. A CONFIG written while
the core is in reset is the one that it fetches, so its START_LEVEL applies at
that post-reset clear. A write that ends within those 6 cycles is delivered, but
its START_LEVEL may or may not apply at that clear. Later writes are delivered as
writes to a running core, so their START_LEVEL waits for the next core reset. A
write of CONFIG while a transfer is in progress is sent after it. Counters are
32 bits, wrap, and are cleared by a core reset. A counter read during traffic
returns a value that the counter held on some edge between the address phase
and the end of the transfer. The spine's counters step on the ``core_clk`` edge
after the handshake that they count, and a shard's counter counts an operation
before its response can appear on ``rspN_valid``.

.. list-table:: Counters of a shard (UNIT 0 to 3)
   :header-rows: 1

   * - INDEX
     - Name
     - Counts
   * - 0
     - lookups
     - LOOKUP operations
   * - 1
     - lookup_hits
     - HIT responses
   * - 2
     - inserts
     - INSERTED responses
   * - 3
     - insert_exists
     - EXISTS responses
   * - 4
     - insert_full
     - FULL responses
   * - 5
     - updates
     - UPDATED responses
   * - 6
     - update_misses
     - UPDATE with MISS
   * - 7
     - deletes
     - DELETED responses
   * - 8
     - delete_misses
     - DELETE with MISS
   * - 9
     - splits
     - completed splits
   * - 10
     - live_entries
     - present count of live entries (not cumulative)
   * - 11
     - stash_used
     - present count of valid stash entries
   * - 12
     - level
     - present ``L``
   * - 13
     - split_pointer
     - present ``P``
   * - 14
     - hot_updates
     - UPDATEs of an entry whose age was 3
   * - 15
     - index_faults
     - reads whose split record disagrees with the index

INDEX values 16 to 31 read as zero.

.. list-table:: Counters of the spine (UNIT 4)
   :header-rows: 1

   * - INDEX
     - Name
     - Counts
   * - 0
     - lane0_requests
     - requests accepted on lane 0
   * - 1
     - lane1_requests
     - requests accepted on lane 1
   * - 2
     - lane0_responses
     - responses taken on lane 0
   * - 3
     - lane1_responses
     - responses taken on lane 1

INDEX values 4 to 31 read as zero.

Shard partition ports
---------------------

The shard ``fte_shard`` is hardened once and placed four times. Every signal
crossing its boundary is registered on both sides, and both directions use
credits.

.. list-table:: Shard ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - One operation, for one cycle
   * - ``req_credit``
     - out
     - 1
     - One-cycle pulse as an entry leaves the four-entry input buffer
   * - ``req_op``, ``req_key``, ``req_value``, ``req_tag``
     - in
     - 2, 64, 48, 10
     - Operation fields
   * - ``req_hash``
     - in
     - 16
     - ``crc[17:2]``
   * - ``req_lane``
     - in
     - 1
     - Lane that carried the request
   * - ``rsp_valid``
     - out
     - 1
     - One response, for one cycle
   * - ``rsp_credit``
     - in
     - 2
     - One-cycle pulse per lane as the spine's response queue of that lane frees an entry
   * - ``rsp_tag``, ``rsp_status``, ``rsp_value``, ``rsp_lane``
     - out
     - 10, 3, 48, 1
     - Response fields
   * - ``cfg_valid``
     - in
     - 1
     - The configuration fields hold the core's configuration. Level, from its arrival after a core reset
   * - ``cfg_start_level``, ``cfg_mover_en``, ``cfg_load``
     - in
     - 4, 1, 3
     - CONFIG fields, static while ``cfg_valid`` is high except after a CONFIG write
   * - ``shard_ready``
     - out
     - 1
     - Registered. High once the post-reset clear has finished
   * - ``cnt_sel``
     - in
     - 5
     - Counter index
   * - ``cnt_data``
     - out
     - 32
     - Registered. The selected counter, two edges after ``cnt_sel`` changes
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, and the spine's registered copy of the core reset (active low, synchronous)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

The spine holds four request credits for each shard after a core reset, and
sends only once ``shard_ready`` is high. The shard holds four response credits
for each lane after a core reset, which is the depth of each of the spine's
response queues. The shard loads the start level and starts its clear when it
first sees ``cfg_valid`` high after a reset.

Pin order
---------

The south edge holds, from west to east: ``req0_*``, ``req1_*``, ``core_clk``,
``core_rst_n``, ``rsp0_*``, ``rsp1_*``. Within a lane the order is valid, ready,
op, key, value, tag for a request and valid, ready, tag, status, value for a
response, bits from least significant up. The north edge holds, from west to
east: ``hclk``, ``hresetn``, ``ahb_*`` in the order of the port table, then
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``.

Every shard pin is on the spine-facing edge. From south to north the groups are:
response (``rsp_*``), counters (``cnt_*``), clock (``core_clk``), reset and scan
(``rst_n``, ``scan_*``), configuration (``cfg_*``, ``shard_ready``), request
(``req_*``). The order is the same for all four copies.
