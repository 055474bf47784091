Jerboa-FTE design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. Every fault below was shown with its failing case, and the
Jerboa-FTE plan carries each fix.
R1 to R10 come from the review of the first plan, S1 to S5 from the review
of the fixed plan, G1 to G5 from the review of the 1.2 GHz speed grade, and E1
to E4 from the review of the spare-cell base and the metal-only late change,
L1 and L2 from the review of the low-power grade, and P1 to P4 from the
review of the two-slot derivative. A
covering run is named as a testbench run
(``+test=NAME``), a model run of ``model/murphi/run_models.sh``, an RTL
assertion or a layout check. A row that names a run states what must show the
fix, and the run records say whether it did.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An INSERT of bucket 5 leaves INDEX on edge t and writes on t+4. A LOOKUP of bucket 33 leaving INDEX on t+3 reads on t+4 from the same single-port macros, so the read or the write is wrong, about once every 30 cycles a shard.
     - critical
     - A writer reserves its WRITE edge as it leaves INDEX, and INDEX issues nothing whose READ lands on a reserved edge.
     - bench run +test=collide; an RTL assertion that no macro sees a read and a write on one edge; model runs ``pipeline_eco`` and ``pipeline_fault1``
   * - R2
     - At L = 2 and P = 1 the mover splits bucket 1 into 1 and 5. A LOOKUP of a key bound for 5 computes bucket 1 before P advances and reads it after the move, so a present key is reported missing. An INSERT that passes INDEX just before the mover's read is missed by the buffer and overwritten by the write-back.
     - critical
     - The mover obeys the bucket hold. Its read waits for older writers of P, from its first write pass it holds P and P + 2^L, P advances as the last write pass leaves INDEX, and waiting operations recompute their bucket.
     - bench run +test=split; model runs ``pipeline_eco``, ``messages_eco``, ``pipeline_fault2``, ``pipeline_fault3`` and ``pipeline_fault4``
   * - R3
     - With ``rspN_ready`` registered behind its pin, the egress register cannot know whether its response was taken, so it can send one response every two cycles (1.0 operations a cycle for the engine). A registered AHB-Lite input path cannot give an IDLE transfer a zero-wait OKAY.
     - high
     - ``rspN_ready`` enables the egress register through logic (about 517 ps available). The AHB-Lite address-phase inputs decode into the data-phase registers.
     - bench runs +test=workload (at least 1.6 operations a cycle with ready high), +test=backpressure (random ``rspN_ready``, no loss or duplicate) and +test=ahb (IDLE, back-to-back and waited transfers)
   * - R4
     - With ``rsp0_ready`` low, shard s fills. Lane 1 accepts DELETE K in cycle c and lane 0 INSERT K in c+1. When the queue frees an entry, "lane 0 first" admits the INSERT before the older DELETE, so K ends absent. Lane 1 can also starve.
     - high
     - Operations enter a shard queue in acceptance order. Lane 0 goes first only between operations accepted in the same cycle.
     - bench run +test=backpressure, same-key operations alternating between lanes, checked against acceptance order
   * - R5
     - Ready registered in the shard and again in the spine lets four requests arrive after the shard stops, and a two-entry buffer drops one when two operations of one bucket meet a busy queue.
     - high
     - Both shard boundary paths use credits. The shard's input buffer has four entries and returns a one-cycle credit pulse as each entry leaves.
     - RTL assertions that no credit counter underflows or overflows and no buffer overflows; bench run +test=collide, same-bucket bursts while the shard stalls
   * - R6
     - Register groups behind clock gates enabled only by their write enable see no edge during a synchronous reset. After a core reset alone a stale stash entry still answers a LOOKUP, and after power-up the configuration is unknown.
     - high
     - Every clock gate's enable is ORed with its domain's reset. The post-reset clear also empties the stash and the mover buffer.
     - bench run +test=resets (core reset alone in mid-traffic with the stash and mover buffer full, then LOOKUPs of their keys); four-state simulation with no control output unknown after reset
   * - R7
     - Every operation held its bucket from INDEX to WRITE. At a small level or with one hot key each shard serializes to one operation in four cycles, 1.0 for the engine against 1.6.
     - medium
     - Only writers hold a bucket. The start level is 4 to 8, and the throughput run starts at level 4.
     - bench run +test=workload from level 4 with the mover running; hot-key LOOKUPs in +test=collide
   * - R8
     - A counter read while the core is held in reset stalls the AHB-Lite bus for as long as the reset lasts. A core reset between the acknowledge and the ``hclk`` sample tears the value.
     - medium
     - The ``hclk`` side keeps a synchronized copy of the core's ready state. A read while it is low, or pending when it falls, gets the ERROR response. The core's holding register has no reset.
     - bench run +test=resets, a counter read during a core reset and a core reset in each cycle of a read transfer
   * - R9
     - With a toggle handshake, the configuration after a reset of one domain depends on whether the number of earlier writes was odd or even.
     - medium
     - Four-phase handshakes. The ``hclk`` side sends the whole configuration after each write and after its own reset, and the core requests it after its reset and accepts nothing until it arrives.
     - bench run +test=config, each domain reset alone after one and after two CONFIG writes, then readback and shard behaviour
   * - R10
     - 94 x 188 um holds 3,200 um2 of cells and 5,969 um2 of macros at 51.9%, not 54%. Scan flip-flops (1.3 points) and the stash depth (1.4 points for four entries) move the figure after the outline is fixed.
     - medium
     - Utilization is measured on the routed shard without fill, and the outline is chosen from the first full pass and joins the limits at RTL freeze. The die is 2W + 30 by 25 + 2H + 12 + 15.
     - the floorplan check script on the routed shard; the die area added to the limits at RTL freeze
   * - S1
     - Lane 0 is blocked at the crossbar behind a full shard queue while lane 1's younger LOOKUP of the same key goes straight into another shard's queue, so it overtakes the older operation on the other lane.
     - high
     - The spine records acceptance order across both lanes. An operation enters its shard queue only when every operation accepted in an earlier cycle has entered its own or enters in the same cycle.
     - bench run +test=backpressure (one key alternating between lanes under back-pressure); bench run +test=workload (throughput measured again with the rule)
   * - S2
     - A reset of ``hclk`` alone during the configuration handshake lets the core capture a torn start level (0000 or 1100).
     - high
     - The configuration is sent from an ``hclk`` holding register without reset, loaded only while request and acknowledge are both low. Its load, and any clock gate forced open by reset, is blocked during reset.
     - bench run +test=config
   * - S3
     - The first AHB-Lite write after ``hresetn`` rises is lost, because the data-phase registers are still in synchronous reset.
     - high
     - The address-phase capture is cleared only while the ``hresetn`` port is low (its release is synchronous to ``hclk``), and ``ahb_hreadyout`` is held low for a captured transfer until the internal reset ends.
     - bench run +test=resets, an access in the first cycle after each reset
   * - S4
     - The shard interface could not report the end of its clear or the arrival of the configuration, so the spine could raise ``reqN_ready`` 200 ns early.
     - high
     - The shard has a ``cfg_valid`` input and a registered ``shard_ready`` output, loads the level and starts its clear on ``cfg_valid``, and the spine accepts requests when all four are ready. Credits start at four without initial pulses.
     - bench run +test=resets
   * - S5
     - The top's IR-drop check has no load for the four shards. The top's locked limits have no power entry, and the only figure, 17.5 mW, leaves out the shard's cells.
     - medium
     - The sign-off command loads each instance of a hardened block with the power of that block's own sign-off run unless a ``macro_mw`` entry says otherwise, so no entry is written. Each shard carries 37.99 mW, its workload power with SRAMs, cells and clock tree, which is 152.0 mW of the top's 159.4 mW. The ECO build's shard run gives 38.00 mW (sign-off runs at commit 67f0c4d).
     - the top's IR-drop check (1.60% against 2%) and the targets check, which adds the shard's 0.58% for 2.18% against 3% (run record: Shard outline for 54% utilization)
   * - G1
     - The macros' typical-only arcs carry a 10% derate. The kit's cells are about 1.45 times slower at SS than at TT, so a macro read of about 310 ps instead of 240 ps leaves the read, compare and select path near -54 ps at 833 ps while sign-off reports it met.
     - serious
     - The grade derates the macro arcs by the kit's SS/TT ratio for setup and FF/TT for hold, each with the 5% OCV (1.52 and 0.69, derived by ``flow/grade/macro_derate.py`` and compared by ``make grade-derate``). Release 1.0's macro-path slack under the same derate is reported as an estimate.
     - sign-off of ``fte_shard_1g2`` and ``fte_top_1g2`` with the derived derate; ``make grade-macro-estimate`` (worst macro paths of release 1.0 and of the grade under it; run record: Paths through the SRAM macros under the grade's derate)
   * - G2
     - The shard's own port budgets at 833 ps are not derived. Kept at 410 and 455 ps or scaled to 376 and 417 ps, one side of every spine crossing loses 34 to 76 ps, and nothing says which.
     - serious
     - Each 806 ps crossing is split again from the crossings measured in release 1.0 (inputs 560 ps, outputs 514 ps). The grade's shard constraints, configuration and hand-off budgets carry the split, and flat timing judges it.
     - ``make grade-crossings`` (run record: Spine crossings for the 1.2 GHz grade); sign-off of ``fte_shard_1g2`` and ``fte_top_1g2``; flat timing of the grade in ``make grade-own-checks``
   * - G3
     - A placement region added to the top's scripts to close the counter carry at 833 ps also moves the counters in the 1.0 build, so release 1.0 no longer rebuilds what it shipped.
     - serious
     - Every grade setting lives in files of its own (``flow/grade.mk``, the grade's setups ``flow/fte_shard_1g2/setup.tcl`` and ``flow/fte_top_1g2/setup.tcl``, the grade's constraints and configurations). Release 1.0's stage scripts read every setting that a configuration may change from its setup, with release 1.0's values as defaults, and release 1.0's constraints are not changed. Its layouts rebuild byte-identical.
     - release run of all six configurations, with ``make compare-release`` against a build of commit 6029097 (netlists and routed DEF byte for byte, GDS apart from the write time); since release 1.2 also the grade's flow outputs against a build of commit bf4449e, and since release 1.3 release 1.2's spare configurations against a build of commit 4567bdd
   * - G4
     - The crossing and reset max-delay bounds of one core period stay at 909 ps. A reset release of 870 ps meets them but arrives after the next 833 ps edge.
     - serious
     - Every bound of one core period is written as the constraints' ``$core_period``, so it is 833 ps in the grade.
     - sign-off of ``fte_top_1g2`` (exceptions, crossings, slack); the grade's hand-off SDC, written by the timer from the constraints, holds 833 ps bounds
   * - G5
     - A patch that registers the counter carry between two 16-bit halves keeps throughput and latency, but a counter read at 0x0000FFFF plus one returns 0x00000000 for a cycle.
     - minor
     - An RTL patch keeps every port's cycle behaviour and is proved equivalent to the late-change RTL, or its behaviour is specified and tested. The grade closed without an RTL patch, so the RTL of the grade is the late-change RTL itself.
     - sign-off of ``fte_shard_1g2`` and ``fte_top_1g2`` (the netlists against the late-change RTL, and the locked testbench at 833 ps)
   * - E1
     - Spare flip-flops with scan enable and scan input tied and kept out of the chains. The stitching step takes every scan flip-flop by place, so a spare lands in a chain with scan enable low and loads its tied data input on every shift edge, and that chain reads a constant from there on. If stitching skips spares, the placed-design check fails on flip-flops in no chain, and full scan is lost.
     - serious
     - Spare flip-flops are stitched like every scan flip-flop, scan enable on ``scan_en``, only the data input tied. A used spare is already in its chain.
     - scan shift simulation through every chain of the spare base and of the metal-only build, and the floorplan and scan check on both routed layouts (``make spare-own-checks``)
   * - E2
     - Derating the SRAMs' hold time as their early arcs scales the typical 50 ps down to 34.5 ps at FF, relaxing the tightest hold class (about 18 ps of slack on some 550 SRAM inputs a shard) by 15.5 ps, and edits release 1.1's constraints.
     - serious
     - No derate touches the SRAMs' setup and hold times in any release's constraints. The macro-path report gives the SRAM-input slack with the setup time scaled by the grade's late ratio at SS and the hold time never below 50 ps at FF, as an estimate, for releases 1.0 and 1.1 and the spare base.
     - ``make grade-macro-estimate`` (SRAM-input lines) in the release run; ``make compare-release`` showing release 1.1's outputs unchanged
   * - E3
     - The 3% bound counted as instances whose connections change is measured by nothing: the sign-off figures count cells added, removed, resized and moved, which a metal-only change holds at zero, so a change that rewired 500 instances (3.2%) would still pass.
     - minor
     - An own count in ``eco/`` of the instances with any changed pin connection between the spare base's routed DEF and the change's, taps and fill aside, failing above 3% of the base's instances.
     - ``make eco-spare-count`` in the release run, and its bad inputs in ``make test-own-checks``
   * - E4
     - At 2% spares (about 307 instances) averaging the shard's 0.171 um2 a cell, utilization reads 54.55% and leaves the half-point band; the grade's fresh layout on the same outline already moved 0.1 point.
     - minor
     - Spares about 1% of the instances (168), the cluster's area stated in the plan (1.53 um2), and the spare base held to 53.5 to 54.5% by the targets check.
     - the targets check on the routed spare base (``make spare-own-checks``)
   * - L1
     - The plan ORs every clock gate's enable with its domain's reset. A macro gate built that way is open during reset while the ``ce`` register is already 0, so the macro clock pulses with ``ce`` low on the second reset edge and the assertion that checks the gate fires in every run. Built without the reset term, it breaks the stated rule silently.
     - minor
     - The macro gates are the one exception to the reset term, because the macros hold no reset state and the clear after reset raises the meta macro's ``ce`` itself. The assertion is checked outside reset.
     - every testbench run of the grade with the assertions in (``make lp-bench``, all eleven case files, the resets run among them, passing in release 1.3's release run), where a gate held open failed the workload run 17,486 times; the four-state simulation of the grade's RTL, synthesized and routed netlists with the 20 macro clock pins counted (``make lp-own-checks``), and its bad input in ``make test-own-checks``
   * - L2
     - The saving was given as about 7.5 mW a shard, which is the power left, not the power saved. About 2.8 macro clocks still pulse in an average cycle, so the saving is about 6.6 mW a shard and 26 mW an engine. The top's goal (143.5 mW) is 143.44 mW rounded up, which the plan did not say.
     - minor
     - Estimate corrected and the goals' derivation stated. The shard goal keeps about 2.6 mW of margin on the estimate.
     - sign-off ``goals`` of ``fte_shard_lp`` and ``fte_top_lp`` (27.85 and 118.84 mW in their recorded runs and in release 1.3's release run) and the power report by group before and after (``make lp-power-groups``, run record: Low-power grade)
   * - P1
     - INSERT A into slot 0, INSERT B into slot 1, DELETE A (valid bits 0010), then INSERT C into the same bucket. C hits no key, so a partner half chosen by the key hits selects nothing, DECIDE writes pair 0 as C with a zero partner, and a LOOKUP of B returns MISS. An INSERT's target is the lowest free slot, not a hit.
     - serious
     - The write target is computed once in COMPARE (an UPDATE's hit, an INSERT's lowest free slot of the meta word read on the same edge) and DECIDE uses it. The partner is the target's other half (slot ``t XOR 1``), registered in COMPARE and again in DECIDE.
     - ``+test=pair`` (the case and its variants, target odd and even in both pairs) in the derivative's testbench runs, ``make pair-bench`` and the sign-off of ``fte_shard_pair``, passing in release 1.4's release run; nine hand mutants of the pair write path, each killed by it (run record: Two-slot derivative); the sign-off mutants of ``fte_shard_pair``
   * - P2
     - The partner word is registered twice, so the pair path takes 256 flip-flops, not 128. With the partner multiplexer and the wider write-data multiplexers it adds about 146 um2, less 32 um2 of smaller macros, which puts the shard at about 54.7% of the core, above the band's 54.5%.
     - serious
     - Estimate corrected. About 40 um2 is recovered in layout with the outline kept, and three failed attempts leave a listed miss.
     - the targets check on the routed derivative (``make pair-own-checks``: 54.2% in release 1.4's release run) and the area by group of each attempt in the run record
   * - P3
     - Four of the spare base's cluster sites (x = 64 um, y = 30 to 135 um) fall inside the pair column. Placed before global placement they overlap a macro, and dropped they leave mover-buffer registers beside pair 1's write pins about 51 um from the nearest cluster, beyond the 35 um reach.
     - serious
     - The derivative finds its own 14 cluster sites in the standard-cell area by query and measures the reach again.
     - the placement stage's macro and placement checks, the spare reach check (``make pair-check-spare-reach``, with its bad input; 30.6 um in release 1.4's release run) and the floorplan and scan check on the routed derivative
   * - P4
     - The plan said that no macro stands in front of another's pin face, yet placed the meta macro at mid-height facing east across the datapath region from pair 0's write pins and pair 1's read pins. A check written from that rule fails the plan's own floorplan.
     - minor
     - The rule reads: no macro inside the datapath region, which is at least release 1.0's 18 um wide and sized from the congestion map.
     - the floorplan and scan check on the routed derivative (``make pair-check-floorplan``, passing in release 1.4's release run), with its two bad inputs in ``make pair-test-checks``
