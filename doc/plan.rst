Jerboa-FTE plan
===============

Jerboa-FTE keeps the flow table of one 200G port pair of the SmartNIC, and the
chip carries two of them. It takes LOOKUP, INSERT, UPDATE and DELETE operations
on two request lanes, hashes each key with CRC-32C and sends it to one of four
shards. A shard holds a linear-hashing table of up to 256 buckets of four slots
in SRAM macros, an overflow stash in flip-flops and a mover that splits buckets
as the table fills. Responses leave on two lanes. A 32-bit AHB-Lite slave on
the fabric clock holds the configuration and reads the counters. The engine is
built in ASAP7 with a 1.1 GHz core clock, and a speed grade runs it at 1.2 GHz
(see `Speed grade at 1.2 GHz`_).

Ports, registers, opcodes, status codes, counters, reset lengths and the pin
order are specified in :doc:`interface` (Jerboa-FTE interface) and are not
repeated here. This plan gives the structure behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate
     - Planned size
     - Locked ceiling
     - Macros
   * - Shard partition
     - ``fte_shard``
     - ``u_shard0`` to ``u_shard3`` in ``fte_top``
     - 24,000 cells
     - about 12,000 cells
     - 24,000 cells
     - 4 ``fakeram_256x128``, 1 ``fakeram7_256x32``
   * - Top
     - ``fte_top``
     -
     - 16,000 in the spine and bands
     - 16,000
     - 32,000
     - the four shards

The shard is hardened once and placed four times, so the engine holds 20 SRAM
macros. The first estimate was about 112,000 cells; synthesis gives about
62,000 before scan, clock tree and repair. The sign-off configurations are
``signoff/fte_shard.toml`` and ``signoff/fte_top.toml``, each with its locked
limits. The stash depth (``STASH_DEPTH``, 4 to 12) sizes the shard. The first
synthesis gave 10,833 cells at depth 8 and 11,699 at 12, so the depth is 12,
the nearest to the first estimate of 24,000 (run record: First synthesis and
the stash depth); with scan the shard synthesizes to 12,077 cells.

At RTL freeze the planned shard size was corrected to about 12,000 cells, the
first synthesis at the largest stash depth, and the specification's locked
count for the shard became 24,000, twice that, as a ceiling. The top keeps its
ceiling of 32,000, twice the first estimate of 16,000, against 15,418 cells
synthesized in the spine. The sign-off configurations take these ceilings as
the size bar itself (``size_ratio = 1.0``) rather than 1.5 times them. No logic
was added to approach the first estimate: the design holds every function of
the specification at 12,077 cells a shard, and cells added only to fill a count
would cost area, power and routing without serving any requirement.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - lanes, hash, crossbar, queues, merge, shards, counters
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - AHB-Lite slave, configuration and counter-read registers

The clocks are asynchronous to each other. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV and an uncertainty of 27 ps for setup
and 8 ps for hold on both clocks. In mode ``func``, ``scan_en`` and
``scan_mode`` are 0. In mode ``shift`` both are 1 and both clocks run at
10 ns (100 MHz), and every port that has a delay gets 4.0 ns each way.

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``hresetn``), asserted
asynchronously and released through a two-stage synchronizer in its own
domain. ASAP7 has no scan flip-flop with an asynchronous reset, so every other
register takes the synchronized reset as a synchronous input, and every clock
gate's enable is ORed with its domain's reset so that a synchronous reset sees
clock edges. In ``scan_mode`` the reset port bypasses the synchronizer. The
shards receive a registered copy of the core reset from the spine (two edges
behind the synchronizer).

The effect of each reset alone and the minimum lengths (8 ``core_clk`` cycles
and 4 ``hclk`` cycles, clocks running) are given in the interface
specification. After a core reset each shard clears its metadata, stash and
mover buffer (see `Post-reset clear`_) before it raises ``shard_ready``, and
``reqN_ready`` rises only when all four shards are ready. No port accepts a
transfer while the logic behind it is in reset or clearing.

Hash and linear hashing
-----------------------

The hash is CRC-32C over the eight key bytes, least significant byte first,
computed in the south band, one unit per lane. ``crc[1:0]`` selects the shard
and ``h = crc[17:2]`` is stored with the entry, so a split moves entries
without hashing again. A shard at level ``L`` with split pointer ``P`` maps
``h`` to ``b = h mod 2^L``, or to ``h mod 2^(L+1)`` when ``b < P``. The level
starts at the configured start level (4 to 8) and rises to 8, where all 256
buckets are in use and the mover stops. Stash entries are found by key from
any bucket and stay where they are when a bucket splits.

Shard pipeline
--------------

.. list-table:: Stages, with the edge of a LOOKUP counted from acceptance at the top
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - ACCEPT
     - 4
     - pin edge
     - input register and four-entry credit buffer
   * - INDEX
     - 5
     - control region
     - bucket from the current ``L`` and ``P``, bucket hold check, edge reservation, response credit, arbitration with the mover, address register beside the macros
   * - READ
     - 6
     - macros
     - all five macros read the bucket
   * - COMPARE
     - 7
     - datapath channel
     - four key compares, stash and mover-buffer compares, slot select, compare register
   * - DECIDE
     - 8
     - datapath channel
     - outcome and status, write-back data, stash and mover-buffer update, response register
   * - WRITE
     - 9
     - macros
     - a writer writes one slot macro and the meta macro
   * - RETURN
     - 9
     - pin edge
     - response output register

A pass that leaves INDEX on edge ``t`` reads on ``t+1`` and, if it writes,
writes on ``t+4``, the edge that also loads RETURN. The 512-bit read stays in
the datapath channel, and only the request (143 bits) and the response
(64 bits) cross the shard, each in a cycle of its own.

.. list-table:: LOOKUP latency without contention, edges after the accepting edge
   :header-rows: 1

   * - Edge
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Register
     - hash
     - shard queue
     - spine send
     - ACCEPT
     - INDEX
     - READ
     - COMPARE
     - DECIDE
     - RETURN
     - response queue
     - egress

The specification allows 13 edges, which leaves two for registers that layout
may still need.

Bucket hold
~~~~~~~~~~~

Writers (INSERT, UPDATE, DELETE and the mover's write passes) hold their
bucket from INDEX until their WRITE edge. Every pass waits in INDEX while an
older writer holds its bucket, and computes its bucket again from the current
``L`` and ``P`` in every cycle that it waits. A pass may leave INDEX on the
WRITE edge of the writer it waited for. LOOKUPs hold nothing, so a hot key or a
small table does not serialize reads. The stash and the mover buffer are
updated in DECIDE, and the hold keeps every later pass of the same key behind
that update.

WRITE-edge reservation
~~~~~~~~~~~~~~~~~~~~~~

The macros have one port, so a read and a write must never fall on one edge.
A writer that writes the macros reserves its WRITE edge when it leaves INDEX,
and INDEX issues no pass whose READ would land on a reserved edge. Without the
rule an INSERT leaving INDEX on ``t`` and a LOOKUP of another bucket leaving on
``t+3`` meet on edge ``t+4``. A LOOKUP therefore costs one macro cycle and a
writer two. An operation that acts on the mover buffer neither reads nor
writes the macros and reserves nothing.

Response credits
~~~~~~~~~~~~~~~~

Nothing after INDEX can stall, because a writer's WRITE edge is fixed when it
leaves INDEX. INDEX therefore issues an operation only when the shard holds a
response credit for the operation's lane, and spends it there. Each lane has
four credits after a core reset, the depth of the spine's response queue.

Mover
~~~~~

When enabled, the mover starts a split once the live entry count exceeds
``CONFIG.LOAD`` times the buckets in use. It takes an INDEX slot that no
operation can use, or one in eight cycles under full load, and obeys the
bucket hold.

#. The read pass waits for older writers of ``P`` and loads the four slots and
   the meta word into the mover buffer on its COMPARE edge. Operations of
   ``P`` wait from the read pass until the buffer is loaded.
#. Until the first write pass leaves INDEX, the buffer is the current copy of
   bucket ``P``. LOOKUPs, INSERTs and UPDATEs of ``P`` act on the buffer. In
   the frozen design a DELETE of ``P`` acts on the memory copy only (see
   `Late change`_).
#. The first write pass waits for the buffer to be loaded and for older
   writers of ``P`` and ``P + 2^L``. From then on the mover holds both
   buckets. The two write passes issue back to back and send each entry, in
   its own slot number, to ``P`` or ``P + 2^L`` by bit ``L`` of its stored
   hash. They write the split record ``L + 1`` into both meta words.
#. ``P`` advances as the second write pass leaves INDEX, and ``L`` rises when
   ``P`` reaches ``2^L``. Operations waiting for either bucket recompute their
   bucket with the new ``P``.
#. The mover starts no new split until its second write pass has written,
   because the write passes take their data from the buffer.

Post-reset clear
~~~~~~~~~~~~~~~~

The shard loads the start level and starts its clear on the first edge on
which it sees ``cfg_valid`` high after a reset. The clear writes the meta word
of each of the 256 buckets (valid bits and ages zero, split record the start
level) in 256 cycles, and the stash and the mover buffer are emptied. The shard
then raises the registered ``shard_ready``.

Model of the pipeline and the mover
-----------------------------------

The rules between the pipeline and the mover are model-checked in Murphi.
``model/murphi/run_models.sh``
(``make model``, outside CI) builds and runs every model with a limit of five
minutes and 4 threads, and writes its results to ``build/model/results.txt``.
``shard_pipeline.m`` is the pipeline cycle by cycle, with INDEX, the bucket
hold, the reservation table, the stash, the mover buffer, both write passes,
the advance of ``P`` and the delete of the late change as a constant.
``shard_messages.m`` has the same units exchanging messages with any delay, and
a message that a unit's state does not expect is an error. Both check
ownership (one writer per bucket, no read and write on one macro edge, the
buffer written only while it is the current copy), data (each response equals
that of a sequential table applied in acceptance order, and at rest the table
holds each present key exactly once, in its own bucket or the stash), order
(responses in acceptance order), the split record against the level the index
used, and deadlock (no stuck state, and from every state all operations can
complete and the mover can finish).

.. list-table:: Model runs (``run_models.sh``, last run)
   :header-rows: 1

   * - Run
     - Size and switch
     - States
     - Seconds
     - Result
   * - ``pipeline_eco``
     - 2 keys, 2 slots, stash 1, buckets 0 to 3, level 1 to 2, 2 operations in flight, late change
     - 2,978,146
     - 75
     - no error
   * - ``pipeline_eco_stash``
     - as above with 1 slot, so the stash is used
     - 1,946,750
     - 49
     - no error
   * - ``pipeline_eco_no_load_hold``
     - as ``pipeline_eco`` without the wait for the buffer load
     - 2,915,373
     - 73
     - no error
   * - ``pipeline_frozen``
     - as ``pipeline_eco``, frozen delete
     - 407,595
     - 9
     - data property fails, as expected
   * - ``pipeline_frozen_all``
     - frozen delete, every error collected
     - 3,204,454
     - 22
     - 213,384 errors, all of the data property
   * - ``messages_eco``
     - 2 keys, 2 slots, stash 1, buckets 0 and 1, level 0 to 1, late change
     - 6,350,937
     - 119
     - no error
   * - ``messages_frozen_all``
     - frozen delete, every error collected
     - 5,120,895
     - 23
     - 212,272 errors, all of the data property

The figures are those of the last run recorded in ``model/murphi/README.rst``,
which also lists the fault runs that show each check failing once, the
counterexamples with the testbench cases that cover them, and the decisions
taken in writing the models. The models leave out the spine, response
back-pressure, ages, counters, the load trigger (the mover starts at any
time), FULL (the sizes never fill a bucket and the stash), resets and the
clear, stash depths above one and levels above 2. Three keys with two slots
did not finish within five minutes and are not run.

The models found that the frozen DELETE loses more than the entry that it
meets in the buffer. A DELETE of a key that was inserted into the buffer
during the split returns MISS although the key is present, and an entry that a
DELETE removed from the memory copy is found again at once by every later
operation of the split, not only after the write-back. Reasoning from the
first case (not run as a case of its own), a DELETE of a key updated in the
buffer returns the older value. A DELETE that clears the matching buffer entry
but keeps its status from the memory copy still returns MISS. The late change
therefore makes a DELETE of ``P`` act on the buffer as the other operations
do, taking its status and value from the buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances per shard
     - Size (um)
     - Power
   * - ``fakeram_256x128``
     - slot0 to slot3, behind ``fte_sram_slot``
     - 16.72 x 84.0
     - 4 mW
   * - ``fakeram7_256x32``
     - meta, behind ``fte_sram_meta``
     - 8.36 x 42.0
     - 1.5 mW

All five macros of a shard share one address. A LOOKUP reads all five, and an
INSERT, UPDATE or DELETE writes one slot macro and the meta macro.

.. list-table:: Words
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - slot
     - [63:0]
     - key
   * - slot
     - [111:64]
     - value
   * - slot
     - [127:112]
     - stored hash ``crc[17:2]``
   * - meta
     - [3:0]
     - valid bit of slot 0 to 3
   * - meta
     - [11:4]
     - age of slot ``i`` in bits [5+2i:4+2i]
   * - meta
     - [15:12]
     - split record, the level at which the bucket's entries were last placed
   * - meta
     - [31:16]
     - zero

The kit's behavioural model ORs write data into the array, so the project
keeps its own macro models with the testbench. The macros have a typical
Liberty view only. Paths through them carry a 10% derate, and every figure
that rests on them (read data 218 ps after the clock at TT, 240 ps derated,
setup and hold 50 ps, the power figures above) is an estimate.

Spine
-----

The south band holds, for each lane, the ingress register with its registered
``reqN_ready`` and a two-entry skid buffer behind it, a CRC-32C unit, and the
egress register. ``rspN_ready`` enables the egress register through logic,
because a registered ready would allow one response every two cycles.

The spine holds the 2x4 crossbar with one four-entry queue per shard that
takes an operation from each lane in one cycle. Operations enter the shard
queues in acceptance order across both lanes. An operation enters its queue
only when every operation accepted in an earlier cycle has entered its own or
enters in the same cycle, and two operations of the same cycle go lane 0
first. The spine sends to a shard while it holds a request credit (four after
a core reset, returned by ``req_credit`` pulses) and all four shards are
ready. Each shard has a four-entry response queue per lane, which returns
``rsp_credit`` as it frees an entry, and each response lane has a round-robin
merge over the four shards. A response returns on the lane that carried its
request.

The north end holds the AHB-Lite slave, CONFIG, COUNTER_SELECT and the counter
read path. The address-phase inputs decode straight into the data-phase
registers, so that an IDLE transfer gets a zero-wait OKAY. The address-phase
capture is cleared only while the ``hresetn`` port is low, and
``ahb_hreadyout`` stays low for a captured transfer until the internal reset
has ended.

Configuration and counter values cross the clocks by four-phase request and
acknowledge handshakes with two-stage synchronizers, which recover from a
reset of either side alone. The ``hclk`` side sends the whole configuration
from a holding register without reset after every CONFIG write and after its
own reset. The holding register loads only while request and acknowledge are
both low, and neither its load nor a clock gate forced open by reset acts
during reset. After a core reset the core requests the configuration, drives
``cfg_valid`` to the shards once it has arrived, and accepts no operation
until then. The ``hclk`` side keeps a synchronized copy of the core's ready
state. A counter read while it is low, or pending when it falls, ends with the
ERROR response, and the core's holding register for the value has no reset.
Synchronizers, clock gates and SRAMs are instantiated only through wrappers
(``fte_sync``, ``fte_reset_sync``, ``fte_clock_gate``, ``fte_sram_slot``,
``fte_sram_meta``).

Clock gating and scan
---------------------

Clock gates (ICGx1, test enable from ``scan_en``) sit on register groups with a
common enable: queue entries, stash entries, the mover buffer and the
configuration registers. Scan uses mux-D flip-flops, swapped in after the
floorplan and stitched by location after the first global placement. No chain
mixes clocks, and the first stages of reset synchronizers are not scanned.

.. list-table:: Scan chains
   :header-rows: 1

   * - Top bits
     - Chains
     - Clock
   * - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - the four chains of shard s, on its own ``scan_in[3:0]`` and ``scan_out[3:0]``
     - ``core_clk``
   * - 16 to 18
     - spine core chains
     - ``core_clk``
   * - 19
     - spine chain
     - ``hclk``

Floorplan
---------

Utilization counts standard cells (clock tree and repair buffers included),
taps and macros over the core area, as ``report_design_area`` does, and is
measured on the routed shard without fill.

The shard is a rectangle twice as tall as it is wide, with every pin on the
west edge on M4 and M6, in the spine's field order from south to north:
response, counters, clock, reset and scan, configuration, request. Slot2 and
slot3 stand in a column flush with the east edge (R0, pins facing west), and
slot0 and slot1 in a second column (MY, pins facing east), with a datapath
channel of 18 um between the pin edges. The meta macro stands west of the
second column, centred, pins facing west. The channel holds the compares, slot
select, stash, mover buffer and write-back data. The control region between
the macros and the pin edge holds the credit buffer, INDEX, the hold
scoreboard, mover control, counters and response registers. The shard routes
on M1 to M6.

At the top the east copies (``u_shard2`` south-east, ``u_shard3`` north-east)
are placed R0 with the spine to their west, and the west copies (``u_shard0``,
``u_shard1``) are placed MY, so the pin order is the same for all four. Shard s
serves ``crc[1:0] = s``. The channel between the two shards of one side is at
most 12 um, the spine about 30 um wide, the south band 25 um and the north
band 15 um. For a shard of ``W x H`` the die is ``2W + 30`` wide and
``25 + 2H + 12 + 15`` tall. The request and response lanes share the south
edge in the parser's pin order, and AHB-Lite and scan enter on the north edge.
The top routes signals on M1 to M7.

The shard outline is chosen from the first full pass, because scan flip-flops,
the stash depth and repair all move the cell area. That pass, in 92 x 184 um,
read 8,648 um2 of cells, taps and macros over a core of 16,318 um2 on the routed
shard, or 53.0%. For 54% the core must be 8,648 / 0.54 = 16,015 um2. The core
lies 1.08 um inside the die on every side, so ``(W - 2.16)(2W - 2.16) =
16,015`` gives W = 91.1 um and H = 182.2 um. The outline for RTL freeze is
therefore 91.1 x 182.2 um. The top's die follows from the shard's abstract and
the site grid as 212.22 x 416.61 um, with channels of 11.91 um between the
shards of each side and a spine of 27.86 um. Every level is built on this
outline. Its routed shard reads 54.2% (run record: Shard outline for 54%
utilization). The specification's locked limits hold the shard's die area,
16,598 um2, between 16,590 and 16,610 um2 at RTL freeze, for the frozen shard
and for the shard after the late change alike.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3c95ab5, on which both levels were taken through
the first full pass. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and the late change enters only as the ECO patch.

Power
-----

The shard has M1 and M2 followpin rails, M5 and M6 straps and its power pins
on M6. Its macros connect on M4 to the M5 straps. The top repeats the rails and
straps in the spine and the bands, and an M8 and M9 mesh covers the die. The
mesh reaches the shards' M6 pins through M7 vias and is fed at bump points on
M9, 50 um apart for each rail. The static IR-drop budget of 3% per rail is
split into 1% for the shard and 2% for the top, because their drops add. The
macros draw 17.5 mW a shard. The top's check loads each shard instance with
the power of the shard's own sign-off run under the sustained workload (37.99
mW with SRAMs, cells and clock tree).

Budgets
-------

Core cycle
~~~~~~~~~~

The cycle at SS is 909 ps less 27 ps of uncertainty, 882 ps. The compare
register path takes the SRAM read (240 ps derated), the four key compares and
the slot select (about 400 ps) and wire and derate (about 150 ps), 790 ps,
which leaves about 90 ps. It holds only with that logic in the channel beside
the macro pins.

Index path
~~~~~~~~~~

INDEX compares ``h mod 2^L`` with ``P`` (8 bits), selects the bucket, and
drives about 60 um of wire to the address register beside the macros, in one
cycle.

Throughput
~~~~~~~~~~

The engine must sustain 1.6 operations per cycle, 0.4 per shard with the hash
spreading keys evenly. With 20% INSERTs and the rest taken as LOOKUPs, an
operation uses 0.8 x 1 + 0.2 x 2 = 1.2 macro cycles, 0.48 per cycle. At the
reset LOAD of 2 entries a bucket, the mover splits once per two INSERTs,
0.04 times a cycle, and each split takes three macro cycles, 0.12 per cycle.
The macros are therefore busy about 0.6 of the cycles, and INDEX issues about
0.52 passes a cycle. The rest covers bucket holds, which the throughput run
keeps small by starting at level 4 (16 buckets), and the reserved edges.

Area and outline
~~~~~~~~~~~~~~~~

The macros cover 4 x 16.72 x 84.0 + 8.36 x 42.0 = 5,969 um2 a shard. With
about 3,200 um2 of cells the shard holds 9,169 um2, so 54% utilization needs a
core of 16,980 um2, and a 2:1 rectangle of that area is about 92 x 184 um. The
slot columns are 168 um tall, and the two columns, the channel and the meta
macro take about 62 um of the width, which leaves about 28 um for the control
region. The die is then 2 x 92 + 30 = 214 um wide and
25 + 2 x 184 + 12 + 15 = 420 um tall. At 94 x 188 um the same content would
reach only 51.9%, and scan flip-flops (about 1.3 points) and each four stash
entries (about 1.4 points) move the figure after the outline is drawn.

Shard pins
~~~~~~~~~~

The shard has 267 signal pins: request 143, response 65, configuration 10,
counters 37, and clock, reset and scan 12. On a 184 um edge that is one pin per
0.69 um on two layers, well above the M4 and M6 track pitches, so the edge is
limited by the wiring into the control region rather than by pin sites.

Port budgets
~~~~~~~~~~~~

Every shard boundary signal is registered on both sides, so one crossing is a
register in the spine, the wire through the spine and the channel, and a
register in the shard, in one cycle. Outside the shard a crossing takes about
60 ps of clock to output, up to 45 um of buffered wire (about 120 ps), 30 ps of
setup and up to 150 ps between the spine's clock latency and the shard's.
Shard inputs are therefore budgeted to arrive 410 ps after the edge and shard
outputs to be required 455 ps before it, which leaves more than 400 ps inside
the shard in both directions, where the port registers stand at the pin edge.
The top's ports carry the specification's budgets (request inputs 365 ps,
``reqN_ready`` 410 ps, response outputs 410 ps, ``rspN_ready`` 365 ps, AHB-Lite
1.1 ns). ``rspN_ready`` has about 517 ps to the egress register's enable.
Port registers' clock latency must stay under about 330 ps for the 410 ps
output budgets.

Other figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - Lookup latency
     - 13 edges
     - 11
   * - Static IR drop
     - 3% per rail
     - 1% shard, 2% top
   * - SLVT cells
     - 25% of cells
     - synthesis and repair with LVT and RVT first
   * - Hold into the SRAMs at FF
     - met
     - 15 to 25 ps of delay on about 550 flip-flop-driven inputs a shard

Late change
-----------

After closure, a DELETE of bucket ``P`` during a split acts on the mover buffer
as LOOKUP, INSERT and UPDATE do: it compares the buffer, takes its status and
value from the buffer and clears the matching entry. The change is a patch in
``eco/`` that make applies to a copy of the shard RTL, and a script on the
routed shard database that places the new cells beside the macros. It changes
at most 3% of the shard's instances and keeps the outline, pins and macros.
The frozen build stays reproducible. The ECO build has its own sign-off
configuration with a ``[frozen]`` table, and all four placements, the top and
flat timing sign off again.

Speed grade at 1.2 GHz
----------------------

Release 1.1 adds a speed grade with ``core_clk`` at 833 ps. It is a drop-in
for the 1.1 GHz engine of release 1.0: the same function (the frozen RTL with
the late change), the same shard and top outlines, pins, pin order, macro
placements and power grid. Only the timing views differ. Cycle counts do not
change, so throughput stays at least 1.6 operations a cycle and lookup latency
at most 13 cycles, and the grade moves 1.2/1.1 times as many operations a
second.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz (release 1.0)
     - 1.2 GHz grade
   * - Configurations
     - ``fte_shard``, ``fte_shard_eco``, ``fte_top``, ``fte_top_eco``
     - ``fte_shard_1g2``, ``fte_top_1g2``
   * - Shard source
     - ``rtl/`` (frozen), late change by ECO on the routed database
     - ``rtl/`` with the late change applied as ``eco/`` applies it, synthesized and laid out afresh
   * - ``core_clk``
     - 909 ps
     - 833 ps
   * - Shard port budgets (input arrival, output required)
     - 410 ps, 455 ps
     - 560 ps, 514 ps
   * - Macro derate, late and early
     - 1.10, 0.90
     - 1.52, 0.69
   * - SRAM power for static IR
     - 4.0 mW, 1.5 mW
     - 4.4 mW, 1.65 mW
   * - Threshold voltages
     - LVT, RVT
     - LVT, RVT, SLVT

``hclk``, the shift clock, uncertainty, OCV, corners, the top's port budgets
and the IR shares are those of release 1.0. The top's port budgets are the
parser's and the fabric's own delays, so they stay the same in picoseconds and
the engine's side of each port loses 76 ps.

Every setting of the grade lives in files of its own, so that release 1.0
rebuilds byte for byte. The grade's constraints are
``constraints/fte_shard_1g2.*.sdc`` and ``constraints/fte_top_1g2.*.sdc``. Release
1.0's stage scripts read each setting that a configuration may change from the
setup that ``FLOW_SETUP`` names, with release 1.0's values as defaults. The
grade's setups, ``flow/fte_shard_1g2/setup.tcl`` and
``flow/fte_top_1g2/setup.tcl``, give its constraints, the SLVT cells' layout
and timing views and fillers, a tighter hold target on the shard's global
routes, the chain tails' buffers held through the top's placement and the bump
list's place in the build. ``flow/grade.mk`` builds both levels into
``build/fte_shard_1g2`` and ``build/fte_top_1g2``. The bounds of one core
period (the crossings between the clocks and the core reset's wire) are written
as ``$core_period`` in the top's constraints, so they are 833 ps in the grade.

Cycle budget
~~~~~~~~~~~~

The cycle at SS is 833 ps less 27 ps of uncertainty, 806 ps. The compare
register path takes the SRAM read (331 ps under the grade's derate), the four
key compares and the slot select, and wire and derate. Release 1.0's routed
shard reads +49.7 ps on that path at 909 ps under the grade's derate, which
projects to about -26 ps at 833 ps (run record: Paths through the SRAM macros
under the grade's derate). The grade's shard is synthesized and placed against
833 ps and the derate, and repair may use SLVT, so the path is built for the
shorter cycle rather than inherited.

Macro derate
~~~~~~~~~~~~

The SRAM macros have a typical Liberty view only. The grade scales their arcs
as the kit scales its own standard cells. Over every combinational
``cell_rise`` and ``cell_fall`` table entry of the kit's RVT libraries, the
median ratio of SS to TT delay is 1.441 and of FF to TT 0.729. With the 5%
on-chip variation that every other cell carries, the late derate is
1.441 x 1.05 = 1.52 (rounded up) and the early derate 0.729 x 0.95 = 0.69
(rounded down). ``flow/grade/macro_derate.py`` derives both from the kit, and
``make grade-derate`` fails when a grade constraint file holds other values. The
read arc of 218 ps at TT becomes 331 ps late and 150 ps early. The macros'
setup and hold times are timing checks, which a cell-delay derate leaves at
their typical values.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

Each spine crossing has 806 ps. Release 1.0's crossings were measured in a
flat session of its sign-off netlists and SS extractions, every path split at
the shard's pin and counted from the shard's mean clock arrival, as the shard's
constraints count their delays. The spine took at most 507 ps on inputs
(``cnt_sel``) and 499 ps on outputs (``rsp``, into a response queue's clock
gate), and the shard at most 193 ps on inputs (``req``) and 277 ps on outputs
(``shard_ready``). Release 1.0 met its crossings although the spine took more
than its 410 and 455 ps in three groups, because the shard took far less than
its share. One value serves each direction, and what is left at 806 ps is
halved:

- inputs: 806 - 507.1 - 193.0 = 105.9 ps, so inputs arrive 507.1 + 53.0 = 560 ps
  into the cycle and the shard keeps 246 ps;
- outputs: 806 - 498.6 - 277.2 = 30.2 ps, so outputs are required
  498.6 + 15.1 = 514 ps before the edge and the shard keeps 292 ps.

The split holds while the grade's shard keeps release 1.0's distance between
its mean clock arrival and the spine's clock. Flat timing of the grade judges
it (run record: Spine crossings for the 1.2 GHz grade).

Static IR drop
~~~~~~~~~~~~~~

SRAM power scales with the access rate, so the macros' figures for static IR
are those of the requirements times 1.2/1.1, rounded up: 4.4 mW for each
256x128 macro and 1.65 mW for the 256x32 macro. The shares stay 1% for the
shard and 2% for the top.

SLVT share
~~~~~~~~~~

Synthesis maps to LVT and RVT, LVT first, as in release 1.0. The grade's
layout scripts also read the kit's SLVT cells, which repair may take for a
cell on a late path. The specification allows 25% of cells. The grade's
routed shard holds 474 SLVT cells of 15,439 (3.1%) and its top 455 of 19,405
(2.3%), fill and taps aside (``make grade-own-checks``, targets check).

Closure
~~~~~~~

Release 1.0's netlists, routed and timed under the grade's constraints, read
-43.9 ps on the spine counters' carry and -4.3 ps on the request valid into
its clock gate. Synthesized against 833 ps, the same RTL gives both paths 108
and 62 ps more at placement on the same floorplan, and the routed grade reads
+28.3 and +81.3 ps on them. Synthesis at the grade's clock therefore closes
both classes, and no placement region, useful skew or RTL change was needed.
The grade's shard signs off with +35.7 ps of setup and +9.0 ps of hold, the
top with +32.6 and +9.4 ps, and flat timing across both levels reads +32.6 ps
of setup at SS and +9.4 ps of hold at FF (run record: Closure of the 1.2 GHz
grade).

Spare cells and a metal-only late change
----------------------------------------

Once the shard's base layers are committed, a functional change can only
rewire metal and vias. Release 1.2 adds a spare-cell base of the 1.1 GHz
shard, ``fte_shard_spare``, and makes the late change of release 1.0 again on
it as a metal-only change, ``fte_shard_spare_eco``. The base is the frozen RTL
with release 1.0's synthesis, constraints, outline, pins, pin order, macro
placements and power grid. It is laid out by release 1.0's stage scripts under
its own setup (``flow/fte_shard_spare/setup.tcl``), which places the spare
clusters in the scan stage. Releases 1.0 and 1.1 build and sign off unchanged
beside it. The spine keeps release 1.0's layout, so the top around the spare
shard (``fte_top_spare`` and ``fte_top_spare_eco``) is release 1.0's top
re-timed with the spare shard's views and merged again.

Cluster
~~~~~~~

The late change of release 1.0 added 19 cells: 12 AND-OR gates (eight AO221,
four AO32), six AND and OR gates of two to five inputs and one inverter. A
spare gate realizes a simpler function with inputs doubled or left on the tie
net (an AND2 as an AO22 with the second term tied low, an OR2 as an AO22 with
each input on both pins of a term, an AND3 as an AO32 or an OA211, an OR5 as
two AO221), so the cluster holds AND-OR and OR-AND gates above all, and one of
every other kind that a change invites:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
     - Width (um)
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - tie-low net of the cluster's unused inputs
     - 0.162
   * - ``AO221x1_ASAP7_75t_L``
     - 2
     - AND-OR terms, OR of up to three inputs
     - 1.080
   * - ``AO32x1_ASAP7_75t_L``
     - 1
     - AND-OR terms, AND of up to three inputs
     - 0.432
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a select in its AND-OR form, AND2, OR2
     - 0.486
   * - ``OA211x2_ASAP7_75t_L``
     - 1
     - OR-AND terms, an AND of an OR
     - 0.432
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx1_ASAP7_75t_L``
     - 1 each
     - inversion, a term removed
     - 0.810
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - exclusive OR
     - 0.648
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a long new net
     - 0.270
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a new state bit
     - 1.350

A cluster is 12 cells, 5.67 um of row or 1.53 um2. The gates are LVT, because
a change lands on paths that were closed without it and a spare stands farther
from its pins than the gate that it replaces. The flip-flop is RVT like the
shard's other flip-flops.

Grid and reach
~~~~~~~~~~~~~~

The late change's registers keep 88.4 ps at SS in release 1.0's ECO, whose
cells stand at the mean of their pins. With 25 ps kept for sign-off and the
spares' mix, 63 ps remain for the wire into a spare cone and back out of it,
about 31 ps a wire. An LVT AO221x1 at SS slows by 5.1 ps a fF, and a routed
signal wire carries 0.173 fF a um, so a wire costs 0.89 ps a um and the reach
of a cluster is 35 um (Manhattan).

Fourteen clusters stand on two grids. Five lie over the index registers, 12 to
16 um apart, at (8, 84), (20, 84), (8, 100), (20, 100) and (14, 116) um; the
index, decide and stash logic gathers there and west of the SRAMs. Nine more
lie 28 to 35 um apart, five west of the SRAMs at (10, 30), (8, 58),
(10, 136), (28, 44) and (26, 128) um and four in the channel between the SRAM
columns at x = 64 um (y = 30, 65, 100, 135 um). On the routed spare base every
register lies within 31.2 um of a cluster, the index registers within 17.5 um,
decide within 29.9 um and stash within 28.6 um (``make fte_shard_spare-final``
at the release commit). Each cluster stands on the rows nearest its site, from
the site's west end.

Count and utilization
~~~~~~~~~~~~~~~~~~~~~

The 14 clusters hold 168 cells, 1.1% of the shard's 15,596 instances without
taps and fill, and 21.4 um2, 0.13 points of the shard's 15,993 um2 core.
Release 1.0's routed shard reads 54.2%, and the spare base 54.4%, inside the
band of 53.5 to 54.5% that the targets check holds it to.

Spares in the flow
~~~~~~~~~~~~~~~~~~

The scan stage places the clusters (``insert_spares`` in
``flow/lib/spares.tcl``) and fixes them before global placement. Every input
of a spare gate is on its cluster's tie-low net and every gate output is open.
The spare flip-flop is a scan flip-flop like the others: scan enable on
``scan_en``, data input tied, and scan input and output stitched into the
chains by the shared stitching step, so the scan shift simulation and the
placed-design check see every flip-flop on a chain. Its clock pin leaves the
clock net while the tree is built and then joins the nearest leaf net of the
tree. As sinks of their own, the 14 spare flip-flops changed the tree's
clustering (seven levels instead of nine), and hold repair took 480 more
buffers, which put the base at 54.6 to 54.9%. After the stitching the spares
and tie nets are held, so repair neither sizes nor removes them.

Metal-only change
~~~~~~~~~~~~~~~~~

The changed cones are those of release 1.0's late change: the registers whose
next state differs between the spare base's routed netlist and the patched
RTL's synthesis, with every cone rebuilt on the base's own nets
(``eco/compare_netlists.py``). ``flow/fte_shard/metal_eco.tcl`` takes each of
the change's gates from the spares. A gate's place is the mean of its pins'
places (an existing net at its driver, the change's other gates as they
settle), and the nearest spare that realizes it goes first, across all gates,
a stand-in of another kind only 4 um nearer than a gate of the change's own
kind. An AND whose input is an OR of the change with other loads becomes one
OA211, a gate level less. Each gate that the change leaves without a load is
disconnected (output open, inputs on the nearest cluster's tie net) and stays
in place. The router reroutes only the nets whose pins changed. No cell is
added, removed, moved or resized, and fill and taps stay, so the sign-off
command's ``[frozen]`` table of ``fte_shard_spare_eco`` keeps ``base_layers``,
``placement``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` with no exception, and its goal holds cells added, removed and
resized to zero.

The specification bounds a late change to 3% of the shard's instances. A
metal-only change adds and removes none, so ``eco/connection_count.py``
counts the instances with any changed pin connection between the spare base's
routed DEF and the change's, taps and fill aside, and fails above 3% of the
base's instances (``make eco-spare-count``).

Low-power grade: gated macro clocks
-----------------------------------

The five macros of a shard take ``core_clk`` on every edge, and the kit's SRAM
view charges 1.345 pJ on each clock edge whatever ``ce`` is, about 2.96 mW a
macro at 909 ps. Release 1.3 adds a low-power grade of the 1.1 GHz engine,
``fte_shard_lp`` and ``fte_top_lp``, in which each macro's clock is gated with
its chip enable. Its goals are a shard at most 34.0 mW and a top at most
143.5 mW of sign-off power. The shard's goal is release 1.0's 37.99 mW less
about 10.5%, and the top's is the spine's 7.44 mW plus four shards at
34.0 mW, 143.44 mW, rounded up. The plan estimated about 2.8 macro clocks in an
average cycle of the workload and a saving of about 6.6 mW a shard. All power
figures rest on the kit's SRAM view and are estimates.

The shard's source is the frozen RTL with the late change and then the
grade's patch (``eco/low_power.patch``) applied to a copy. Each SRAM wrapper
gets an ``fte_clock_gate`` whose enable is the ``ce`` register and whose test
enable is ``scan_en``. The macro gates are the one exception to the reset term
in a gate's enable, because the macros hold no reset state and the clear after
reset raises the meta macro's ``ce`` itself. An assertion beside each gate
checks that the macro clock pulses only with ``ce`` high, outside reset and
with ``scan_en`` low.

Layout
~~~~~~

The grade's shard is synthesized against release 1.0's constraints and laid
out by release 1.0's stage scripts under its own setup
(``flow/fte_shard_lp/setup.tcl``), which adds to the spare base's. The gate
takes the place of release 1.0's SRAM clock buffer beside the macro's clock
pin, fed from the free-running tree, and the tree builder does not see it.
Three settings differ from the spare base:

.. list-table::
   :header-rows: 1

   * - Setting
     - Spare base
     - Grade
     - Reason
   * - gate master
     - none (BUFx12f buffer)
     - ICGx5 (LVT)
     - synthesis gives ICGx1, whose edge at the SRAM was 290 ps at SS against the SRAM's 227 ps limit
   * - ``sram_clock_lead``
     - 2 levels above the leaf
     - 3
     - at 2 the gate's edge came about 14 ps after the buffer's and hold repair added about 550 buffers on the SRAM inputs
   * - delay cells (HB*)
     - barred
     - free for hold repair
     - the grade read 54.50% with lead 3 alone, at the band's ceiling; with them it reads 54.0%

The top keeps release 1.0's layout and is re-timed with the grade's shard
views and merged again, as the spare tops are.

Power by group
~~~~~~~~~~~~~~

Instance power of the sign-off runs' power reports (``power/instances.tsv``),
without the SRAMs' static figures (17.5 mW a shard), by ``make
lp-power-groups``:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Spare base
     - Grade
   * - macros
     - 15.53 mW
     - 15.53 mW
     - 5.53 mW
   * - macro clock gates
     - none
     - none
     - 0.03 mW
   * - clock tree buffers
     - 1.43 mW
     - 1.57 mW
     - 1.32 mW
   * - registers
     - 2.53 mW
     - 2.52 mW
     - 2.52 mW
   * - logic and the rest
     - 1.00 mW
     - 1.02 mW
     - 0.94 mW
   * - total
     - 20.49 mW
     - 20.64 mW
     - 10.35 mW

The macros clock on about a third of the workload's edges (the meta macro on
2,683 of 7,057 in the bench's workload run), fewer than the plan's 2.8 of
five, so the saving is about 10.1 mW a shard rather than 6.6 mW.

No further register group is gated. The largest ungated groups are the
pipeline registers of the compare, decide and index stages (0.60, 0.35 and
0.31 mW), which load on every edge and have no common enable. The event
counters (0.59 mW, 445 registers) have an enable per counter, so gating them
would take 12 gates for at most the counters' clock-pin power, about 2% of the
shard's 27.8 mW, on registers that sign-off timing and the mutants already
cover. The stash and mover-buffer entries are gated in every release.

Two-slot derivative
-------------------

Release 1.4 adds ``fte_shard_pair`` and ``fte_top_pair``, a derivative of the
low-power grade whose shard keeps each bucket's four slots in two
``fakeram7_256x256`` macros, two slots a word, and the meta macro as before.
The engine then holds 12 macros instead of 20. Capacity, function at every
port cycle for cycle, outline, pins and pin order are those of release 1.0, so
the shard drops into release 1.0's top as built, and the top is re-timed with
the derivative's views and merged again, as the spare and low-power tops are.
The power goals are the low-power grade's (34.0 and 143.5 mW). The kit's
256x256 is 33.25 x 84 um with its 523 signal pins on the west edge at
0.144 um on M4, twice as dense as the 256x128's. For static IR it is taken at
8.0 mW, two 256x128s' worth, because an access moves the same bits as two of
them.

The shard's source is the frozen RTL with the late change, the low-power patch
and then the derivative's patch (``eco/pair.patch``) applied to a copy, in that
order. The memory map, the passes that write a pair word and the macro clock
rule are in the interface specification, section Hash and table.

Pair write
~~~~~~~~~~

A pass that writes one slot writes its whole pair word, the other half taken
from the pass's own bucket read. COMPARE computes the write target once: an
INSERT's lowest free slot of the meta word read on the same edge, an UPDATE's
key hit. It registers the target and the partner half, the read word of slot
``t XOR 1`` through a 128-bit four-way select. DECIDE takes the same target for
its metadata update and registers the partner half again, because the read
data changes two edges after READ while writers can leave INDEX on consecutive
edges. At the WRITE edge each half of each pair word comes from the mover
buffer in a mover write pass, from the new slot word where it is the target,
and from the registered partner half otherwise. The bucket hold keeps every
other writer of the bucket from reaching its WRITE edge between the pass's
READ and WRITE edges, so the partner half is the word in the macro. The
``ce`` register of each pair is the OR of its two slots' enables, and its
macro clock gate takes that register as the low-power grade's gates do.

The UPDATE's partner select follows the key compares and so lengthens the
compare path. On the routed derivative the partner half reaches COMPARE with
+142.3 ps at SS, the slot hits with +203.7 ps, against +193.6 ps for the low-power
grade's slot hits (``make pair-paths`` on the builds of commit 1ab71fe).

Floorplan
~~~~~~~~~

The two pair macros stand in one column flush with the east edge (R0, pins
facing west), pair 0 south and pair 1 north, 2 um apart, 170 um of the 180 um
core height. The datapath region between the column's pin face and the meta
macro is 18 um wide, release 1.0's channel width, with no macro in it. The
meta macro stands west of it at mid-height with its pins facing east (MY), and
the control region lies between it and the pin edge. The floorplan and scan
check holds these rules on the routed derivative (``macro_layout pair`` in its
setup).

The first floorplan was judged at placement and global route. Nine gcell edges
exceeded their adjusted capacity by one track each, all with free tracks,
around the gap between the pair macros and at the meta macro's pin face,
against 21 in the low-power grade, and detailed routing ended with no
violation. The region therefore keeps 18 um, the least that the plan allows.
What changed from the first floorplan was the clock and the spares, not the
macros (see Size and Spare clusters).

Spare clusters
~~~~~~~~~~~~~~

Four of the spare base's sites fall inside the pair column, so the derivative
places its 14 clusters on a grid of its own, found from the core and the pair
column in the scan stage: two columns of seven over the standard-cell area
west of the column. A first grid of three columns of four, with one more site
beside each pair macro's write-data pins, left a counter register 35.7 um from
a spare of one kind, beyond the 35 um reach. On the two-by-seven grid every
register lies within 30.6 um of a spare gate of every kind (``make
pair-check-spare-reach``, which measures from each register to the nearest
spare of each kind).

Size
~~~~

The pair path adds 256 flip-flops, the partner select and the wider write-data
multiplexers. The derivative synthesizes to 13,272 cells (sign-off ``size``) and 2,062 um2 of
standard cells, 192 um2 more than the low-power grade, and its macros are
32 um2 smaller. The plan's estimate was 54.7% of the core before recovery; the
first floorplan routed at 54.52%, above the band of 53.5 to 54.5%. Two causes
of hold padding were found in it. Pair 1's clock gate was fed three levels
above its leaf, below the root, and its write data took 108 hold buffers,
where pair 0's gate reached the root and took none. And about 600 hold buffers
stood on scan inputs, where chains stitched by place alone hopped between the
gated clock branches of the stash entries and the mover-buffer slots, whose
arrivals the tree builder balances only coarsely. The derivative feeds its
macro gates four levels above the leaf and stitches the flops behind one gate
together, a setting of the shared stitching step that the other
configurations leave off. Area by group on the routed shard, without fill
(``make pair-area-groups``):

.. list-table::
   :header-rows: 1

   * - Group (um2)
     - Low-power grade
     - First floorplan
     - Gates a level higher
     - Chains by clock branch
     - Final, spare grid 2 x 7
   * - macros
     - 5,969.0
     - 5,937.1
     - 5,937.1
     - 5,937.1
     - 5,937.1
   * - registers
     - 1,475.8
     - 1,567.8
     - 1,569.2
     - 1,569.9
     - 1,570.0
   * - hold cells
     - 118.0 (1,888)
     - 67.4 (1,086)
     - 69.9 (1,151)
     - 21.9 (328)
     - 23.2 (356)
   * - clock tree
     - 68.4
     - 76.4
     - 76.4
     - 60.6
     - 57.0
   * - spares
     - 21.4
     - 21.4
     - 21.4
     - 21.4
     - 21.4
   * - taps
     - 86.8
     - 66.1
     - 66.1
     - 66.1
     - 66.1
   * - logic
     - 898.9
     - 983.5
     - 974.4
     - 971.7
     - 987.0
   * - total
     - 8,638.3
     - 8,719.7
     - 8,714.4
     - 8,648.8
     - 8,661.8
   * - utilization
     - 54.0%
     - 54.52%
     - 54.49%
     - 54.08%
     - 54.16%

The final layout is the last column, 54.2% in the band. Its hold cells drive
56 scan inputs instead of 618 and one macro write-data pin instead of 121.

Power and IR
~~~~~~~~~~~~

The kit's view charges the same energy on every clock edge of either macro
size, so three gated macros draw 3.53 mW of instance power against the
low-power grade's 5.53 mW, an artefact of the view rather than a saving that a
real 256x256 would show. The partner registers add about 0.4 mW in the
compare and decide stages. Sign-off power is 26.14 mW a shard against the goal
of 34.0 mW, and the shard's static drop is 0.33% on VDD and 0.30% on VSS of its
1% share, with the macros at 8.0 and 1.5 mW (recorded sign-off run of
``fte_shard_pair``). All power figures rest on the kit's SRAM views and are
estimates.

Clock and crossings
~~~~~~~~~~~~~~~~~~~

The derivative's mean insertion delay at its registers is 184.2 ps at SS and
107.0 ps at FF, 27 and 23 ps earlier than release 1.0's 211.4 and 129.9 ps, to
which the kept top's tree was balanced, because fewer and larger macros leave
a shallower tree. Flat timing across both levels judges the crossings.
