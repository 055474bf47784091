Jerboa-FTE integration notes
============================

Jerboa-FTE is delivered as one hardened top, ``fte_top``, which contains four
placements of the hardened shard ``fte_shard``. The chip places two engines,
one per 200G port pair. The ports, registers and pin order are specified in
:doc:`interface` (Jerboa-FTE interface), and the structure in :doc:`plan`
(Jerboa-FTE plan).

Figures below name the run that measured them. The README's table of targets
gives the measured values of the current build.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``, checks that each SDC loads on its own, and writes the
listing ``build/handoff/MANIFEST.txt`` (each file with its size, sha256 and
purpose, the empty SRAM cells and their placements, and the sign-off reports'
words on them). None of them is committed. Every GDS is written with its
BGNLIB and BGNSTR dates set to 2000-01-01 00:00:00, so a rebuild gives the same
bytes and the listing's sha256 identifies a layout.

.. list-table::
   :header-rows: 1

   * - View
     - Shard (``fte_shard``)
     - Top (``fte_top``)
   * - GDS
     - frozen and after the ECO; SRAM cells empty (below)
     - assembled with the four shards, frozen and after the ECO; SRAM cells empty (below)
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - one view per corner (SS, TT and FF), from the ``func`` constraints, frozen and after the ECO
     - one view per corner (SS, TT and FF), from the ``func`` constraints
   * - Netlist
     - routed, frozen and after the ECO
     - routed, with the shard as a hard instance
   * - SPEF
     - one, frozen and after the ECO, because the kit has one set of RC rules for every corner
     - one, for flat timing with the shard's own SPEF
   * - SDC
     - ``fte_shard.MODE.CORNER.sdc`` for the ``func`` and ``shift`` modes at SS (``slow``) and FF (``fast``), standalone (below); ``fte_shard_eco/fte_shard_eco.MODE.CORNER.sdc`` after the ECO
     - ``fte_top.MODE.CORNER.sdc``, the same four, standalone (below)
   * - Pin order
     - west edge, spine field order
     - south and north edges, from the interface specification
   * - Budgets
     - ``fte_shard_budget.MODE.CORNER.sdc``, the same four: clock, mode constants, port delays by port group, drive and load; ``fte_shard_eco_budget.MODE.CORNER.sdc`` after the ECO
     -
   * - Listing
     - ``MANIFEST.txt`` for the whole hand-off
     -

The SRAM macros have typical Liberty views only. Their paths carry a 10%
derate, and every timing or power figure that rests on them is an estimate.

The hand-off SDC files stand alone. The project's constraints under
``constraints/`` are not handed off: they source the sign-off command's helper
and read the flow's variables. The timer writes each level's ``func`` and
``shift`` SDC (``write_sdc``) after reading the project's constraints on the
routed layout with its SPEF and clock tree (``flow/handoff/write_sdc.tcl``),
so the clocks are propagated, and each port delay that the constraints give
against the clock's mean arrival is written as a number. The port budgets are
set against the clock's mean insertion delay at the level's registers (macros
and clock gates aside), and that mean differs between the corners, so each
mode is written once for SS and once for FF, each file with the mean of its
own corner in its ``-max`` and ``-min`` delays. An input's written delay is the
budget plus the mean, an output's the budget minus it. Timing at SS must use
the ``slow`` files and timing at FF the ``fast`` files: setup at SS and hold at
both corners then see the boundary that sign-off saw. Measured on the routed
layouts of the release run at commit eeab5c9 (``make handoff``; each SDC's
header repeats them):

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Mean insertion delay at SS
     - Mean insertion delay at FF
   * - ``fte_shard``, ``core_clk``
     - 211.4 ps
     - 129.9 ps
   * - ``fte_shard_eco``, ``core_clk``
     - 211.4 ps
     - 129.9 ps
   * - ``fte_top``, ``core_clk``
     - 416.7 ps
     - 226.4 ps
   * - ``fte_top``, ``hclk``
     - 103.9 ps
     - 55.1 ps

``set_driving_cell`` names the kit's library of the file's corner
(``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120`` or its FF counterpart).

``make handoff`` fails when a view that it writes does not load. Each SDC, and
each budget file, is read once with the netlist and Liberty views that it
belongs to (the shard: its hand-off ``6_final.v`` with the kit's ASAP7 Liberty
of the file's corner and the SRAMs' Liberty; the top: its netlist with the
shard's ``fte_shard_slow.lib`` or ``fte_shard_fast.lib`` and the same kit
libraries) in a session that takes only
hand-off and kit paths (``flow/checks/handoff_views.tcl``, ``make
check-handoff``). A ``source``, a variable or the sign-off helper in the file,
any warning or error while it is read (an object not found, an unknown command
or library), a missing clock, or any fault of ``check_setup`` (unconstrained
endpoints, inputs without a delay, registers without a clock, loops) fails the
view, and so does a session that ends without its verdict. ``make
test-own-checks`` runs the check on a small bad input whose clock definition is
missing (``tests/cases/checks/handoff_bad.sdc``).

Two-slot derivative
-------------------

``fte_shard_pair`` is the low-power grade's shard with each bucket's four slots
in two ``fakeram7_256x256`` macros, two slots a word, so that a shard holds
three macros and the engine 12 (the Jerboa-FTE plan, Two-slot derivative). Its
outline, pins, pin order, constraints, power grid and LEF abstract are release
1.0's, byte for byte in the case of the LEF, so ``fte_top_pair`` is release
1.0's top layout as built, timed with the derivative's shard views and merged
again around its GDS. Its ports and behaviour at every port are those of
release 1.0 with the late change.

The derivative's shard reaches its registers with a mean insertion delay of
184.2 ps at SS and 107.0 ps at FF, 27 and 23 ps earlier than the shard that
the kept top's tree was balanced to. Flat timing across both levels judges
the crossings (run record: Two-slot derivative). Its hand-off GDS holds
``fakeram7_256x256`` and ``fakeram7_256x32`` as empty cells, two and one a
shard, eight and four in the top, and chip assembly must merge in a layout for
``fakeram7_256x256`` too. ``make handoff`` writes its views in
``build/handoff/fte_shard_pair`` and ``fte_top_pair``, and the listing states
which equal release 1.0's.

SRAM macros in the GDS
----------------------

The kit has LEF and Liberty views of its SRAM models and no layout, so every
hand-off GDS holds the SRAM masters ``fakeram_256x128`` and ``fakeram7_256x32``
as empty cells under those names: four ``fakeram_256x128`` and one
``fakeram7_256x32`` in each shard, 20 in the top through its four shard
placements. Chip assembly must merge in one SRAM layout for each of the two
cell names, drawn to that cell's LEF (origin, outline and pins), before DRC,
LVS and tape-out; the instances stand where the GDS places them, which are the
placements in the shard's routed DEF. ``MANIFEST.txt`` lists each empty cell
with its placements, as read from the hand-off GDS files.

Sign-off treated the macros as black boxes. In the release run, ``make
signoff`` at commit eeab5c9, the sign-off command's DRC and LVS of the shard
both note "black boxes with no layout, taken as their LEF pins:
fakeram7_256x32, fakeram_256x128", and its LVS notes "asap7 has no LVS deck:
the GDS's metal and vias were traced to the cells' pins, and no device was
extracted". The top's LVS notes that same lack of a deck and "traced to their
pins, and not checked inside: fte_shard", and the top's DRC, whose notes name
no black box, ran its deck on sampled windows ("the deck ran on 185 of the
die's 924 windows"; 38 of 190 in the shard). ``MANIFEST.txt`` quotes these
reports in full where their inputs hold the hand-off's GDS. No check looked
inside an SRAM, and the merged layouts must be checked against the wires that
reach their pins.

1.2 GHz grade
-------------

The grade (``fte_shard_1g2``, ``fte_top_1g2``) is a drop-in for the 1.1 GHz
engine. Its views stand beside release 1.0's in ``build/handoff/fte_shard_1g2``
and ``build/handoff/fte_top_1g2``: shard and top LEF, Liberty at SS, TT and FF,
standalone SDC by mode and corner, the shard's budgets at 833 ps, netlists,
SPEF, GDS and pin order. ``MANIFEST.txt`` compares each with release 1.0's by
content. The LEF abstracts have release 1.0's size and pins (their
obstructions also name the SLVT implant layers), and the pin orders are equal.
The Liberty views, SDC, budgets, netlists, SPEF and GDS differ. The grade's
netlists use the kit's SLVT cells as well as LVT and RVT, so a session that
loads them needs the SLVT Liberty views too, as the hand-off check does.

In the grade ``core_clk`` is 833 ps. The shard's budgets are inputs arriving
560 ps after the edge and outputs required 514 ps before it, split again from
release 1.0's measured crossings (see the plan). Every max-delay bound of one
core period is 833 ps. The SRAM arcs carry a derate of 1.52 late and 0.69
early, the kit's SS/TT and FF/TT ratios with the on-chip variation, and every
figure that rests on them is still an estimate. The mean insertion delays,
measured on the grade's routed layouts by ``make handoff`` in the release run
of release 1.1 (commit bf4449e), are:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Mean insertion delay at SS
     - Mean insertion delay at FF
   * - ``fte_shard_1g2``, ``core_clk``
     - 183.8 ps
     - 109.4 ps
   * - ``fte_top_1g2``, ``core_clk``
     - 373.7 ps
     - 212.6 ps
   * - ``fte_top_1g2``, ``hclk``
     - 106.9 ps
     - 55.9 ps

Spare-cell configurations
-------------------------

``fte_shard_spare`` is the shard with spare cells for a later metal-only
change (the Jerboa-FTE plan, Spare cells and a metal-only late change). It
keeps release 1.0's constraints, outline, pins, pin order, macro placements
and power grid, and holds 14 clusters of spare cells that are placed and fixed
before global placement. ``fte_shard_spare_eco`` is the late change made on it
in metal only. ``fte_top_spare`` and ``fte_top_spare_eco`` are release 1.0's
top layout as built, timed with the views of the spare shard and of its
change, with the GDS merged again around the spare shard's.

``make handoff`` writes their views beside the others, in
``build/handoff/fte_shard_spare``, ``fte_shard_spare_eco``, ``fte_top_spare``
and ``fte_top_spare_eco`` (``make handoff-spare`` writes these alone). Each
shard has its LEF, Liberty at SS, TT and FF, standalone SDC and budgets by
mode and corner, routed netlist, SPEF, GDS and pin order. Both shards' SDC are
written under the spare setup with release 1.0's constraints, each with the
mean insertion delay of its own clock tree. Each top has its LEF and Liberty
at SS, TT and FF, written from release 1.0's routed top with the spare shard's
Liberty views, its standalone SDC, the merged GDS and the pin order. Its
netlist and SPEF are byte copies of release 1.0's. The hand-off check loads
every new SDC and budget file as it loads release 1.0's.

``MANIFEST.txt`` compares each view with release 1.0's by content. The LEF
abstracts and the pin orders equal release 1.0's, and they must, because the
top was routed against release 1.0's shard abstract and is kept as built. A
difference there, or in the tops' netlist and SPEF, fails the listing. The
tops' SDC equal release 1.0's too, since they are written from release 1.0's
layout and constraints and their delays rest on the top's own registers. The
Liberty views, the shards' SDC, budgets, netlists and SPEF, and every GDS
differ.

The spare shard's clock tree is built again for its own placement, and the
spare flip-flops join its nearest leaves once it is built. The top's tree
stays as release 1.0 built it for a shard whose mean insertion delay is 211.4
ps at SS, so any difference in the spare shard's mean is skew between the
spine's registers and the shard's at every crossing between them.
``MANIFEST.txt`` states the mean of each spare level at SS and FF beside
release 1.0's, and each SDC header repeats its own. In release 1.2 (commit
4567bdd) the spare shard's mean is 200.7 ps at SS and 120.2 ps at FF, 10.7
and 9.7 ps below release 1.0's 211.4 and 129.9 ps, and 200.9 and 120.3 ps
after the metal-only change. Flat timing across both levels with release
1.0's top tree passes before and after the change, with +7.0 ps of hold at
FF on a path inside a shard. Sign-off times the spare
tops with the views of their own shard.

Every cluster holds the same 12 cells. The gates are LVT, because a late
change lands on paths that were timed without it, and a spare stands farther
from its pins than the gate that it replaces.

.. list-table::
   :header-rows: 1

   * - Cell
     - Threshold voltage
     - In a cluster
     - In the shard
     - Connection in the base
   * - ``TIELOx1``
     - RVT
     - 1
     - 14
     - drives the cluster's tie-low net ``spare_K_tie_lo``
   * - ``AO221x1``
     - LVT
     - 2
     - 28
     - inputs on the tie-low net, output open
   * - ``AO32x1``, ``AO22x1``, ``OA211x2``, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``XOR2x1``, ``BUFx2``
     - LVT
     - 1 of each
     - 14 of each
     - inputs on the tie-low net, output open
   * - ``SDFHx1``
     - RVT
     - 1
     - 14
     - scan flip-flop in the chains, clock from the nearest leaf of the ``core_clk`` tree, scan enable on ``scan_en``, data input on the tie-low net
   * - All
     -
     - 12
     - 168
     -

The clusters stand at 14 sites. Each is named ``spare_K_*`` (K from 0 to 13),
and its cells stand side by side on the rows nearest its site, starting at
the site and at most 12 um east of it, the tie cell first.

.. list-table::
   :header-rows: 1

   * - Group
     - Clusters
     - Sites (x, y in um)
     - Spacing
   * - Over the index registers
     - 5
     - (8, 84), (20, 84), (8, 100), (20, 100), (14, 116)
     - 12 to 16 um
   * - West of the SRAMs
     - 5
     - (10, 30), (8, 58), (10, 136), (28, 44), (26, 128)
     - 28 to 35 um
   * - Channel between the SRAM columns
     - 4
     - (64, 30), (64, 65), (64, 100), (64, 135)
     - 35 um

Once the scan chains are stitched, every spare cell and tie-low net is held,
so that repair leaves them as they are. The 14 spare flip-flops are stitched
into the shard's four chains, which therefore hold 14 flip-flops more in all
than release 1.0's, and test patterns must be generated from the spare
shard's netlist.

A later change is made on the routed spare base in metal only, as
``fte_shard_spare_eco`` is. The cones of the registers whose next state
changes (with ``scan_en`` held at 0) are rebuilt from spare gates near their
pins. A gate of a kind that the clusters hold takes a spare of that kind, and
the others are realized from the spare kinds with inputs joined or left on the
tie-low net: an AND2 as an AO22 with one term tied low, an OR2 as an AO22 with
the inputs of each term joined, an AND3 as an AO32, an OR3 as an AO221, an OR5
as two AO221, and an inverter as an INVx1 or as a NAND2 or NOR2 with its
inputs joined. An AND of an OR that has other loads becomes one OA211. The
gates that the change leaves without a load are disconnected (output open,
inputs on the nearest cluster's tie-low net) and stay in place, and only the
nets whose pins changed are routed again. No cell is added, removed, moved or
resized, so the LEF abstract, the pin order, the placement and the clock tree
stay the base's. The spare flip-flops are not used by the change and stay in
the chains.

Low-power grade
---------------

``fte_shard_lp`` is the 1.1 GHz shard with a clock gate in front of each SRAM
macro, so that a macro's clock pulses only on edges at which its ``ce`` is high
(the Jerboa-FTE plan, Low-power grade: gated macro clocks). It keeps release
1.0's constraints, outline, pins, pin order, macro placements and power grid,
and the spare base's 14 clusters. ``fte_top_lp`` is release 1.0's top layout
as built, timed with the grade's shard views, with the GDS merged again around
the grade's shard. Its ports and behaviour at every port are those of release
1.0 with the late change.

.. list-table:: Low-power grade, release 1.3 (release run at commit f724647; the same figures recorded in ``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Shard
     - Top (four shards and the spine)
   * - sign-off power (TT, workload activity, SRAM static figures included)
     - 27.85 mW (release 1.0: 37.99 mW)
     - 118.84 mW (release 1.0: 159.40 mW)
   * - mean insertion delay of ``core_clk`` at the registers
     - 209.4 ps at SS, 124.0 ps at FF (release 1.0: 211.4 and 129.9 ps)
     - release 1.0's tree, kept

The power figures rest on the kit's SRAM view, which charges every clock edge
whatever ``ce`` is, so they are estimates. The top's tree stays as release 1.0
built it, so the grade's shard arrives 2.0 ps earlier at SS and 5.9 ps earlier
at FF than the shard that tree was balanced to; flat timing across both levels
passes with hold +8.8 ps at FF. In scan shift the gates are open
(``scan_en`` high), so the macros clock on every shift edge.

``make handoff`` writes the grade's views in ``build/handoff/fte_shard_lp`` and
``fte_top_lp``, the same set as for the spare configurations, and the listing
states which equal release 1.0's.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Notes
   * - ``core_clk``
     - 909 ps in ``func`` (833 ps in the 1.2 GHz grade), 10 ns in ``shift``
     - south edge, centre; one tree for the spine and the four shards
   * - ``hclk``
     - 2.0 ns in ``func``, 10 ns in ``shift``
     - north edge; asynchronous to ``core_clk``
   * - ``core_rst_n``
     - ``core_clk``
     - asserted asynchronously, released through a two-stage synchronizer; at least 8 cycles low with the clock running
   * - ``hresetn``
     - ``hclk``
     - asserted asynchronously, released synchronously to ``hclk`` as AHB-Lite requires; at least 4 cycles low with the clock running

The two clocks must be declared asynchronous in the chip's constraints. Every
crossing between them goes through the engine's own two-stage synchronizers
and four-phase handshakes, and none needs a chip-level exception. In
``scan_mode`` the reset ports reach the registers without the synchronizers.

The top's port budgets are the specification's: request inputs arrive 365 ps
and ``reqN_ready`` is required 410 ps into the cycle, response outputs 410 ps
and ``rspN_ready`` 365 ps, and AHB-Lite 1.1 ns both ways, with a BUFx4 driver
and 10 fF load. In ``shift`` every port that has a delay gets 4.0 ns each way.
``rspN_ready`` reaches the egress register's enable through logic, so the
parser should drive it straight from a register.

The shard's own budgets, for a team that places it elsewhere, are inputs
arriving 410 ps after the edge and outputs required 455 ps before it in
``func`` (4.0 ns each way in ``shift``), both against ``core_clk`` at the
shard's registers, with every boundary signal registered on both sides. The
hand-off holds them as ``fte_shard/fte_shard_budget.func.sdc`` and
``fte_shard_budget.shift.sdc``, written by ``flow/handoff/budget.py`` from the
shard's hand-off SDC: the clock, the mode's constants, one delay line a port
group and bound (request, response, configuration, counters, reset and scan),
and drive and load, with the mean insertion delays added in as above.

After reset
-----------

After ``core_rst_n`` rises, the core fetches the configuration from the
``hclk`` side and each shard clears its 256 buckets, its stash and its mover
buffer, in the time that the interface specification gives (Resets). The parser
must wait for ``reqN_ready``, which rises only when all four shards are ready,
and the table is empty then.
Operations in flight at a core reset are discarded without a response.

``hresetn`` alone leaves the table and the core's configuration as they are and
sends the reset value of CONFIG (start level 4, mover enabled, LOAD 2) to the
core. Software that uses other settings writes CONFIG after every ``hresetn``.
The start level takes effect only at the next post-reset clear, so a new start
level needs a core reset after the CONFIG write. ``STATUS.CORE_READY`` shows
when the core is ready, and a COUNTER_DATA read while it is low ends with an
ERROR response.

Scan
----

The engine has 20 scan chains, all stitched after placement.

.. list-table::
   :header-rows: 1

   * - Top bits
     - Chains
     - Clock
   * - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - the four chains of shard s, in order
     - ``core_clk``
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - spine core chains
     - ``core_clk``
   * - ``scan_in[19]``, ``scan_out[19]``
     - spine chain
     - ``hclk``

No chain mixes clocks. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and
both clocks run at 10 ns. The first stages of the reset synchronizers are not
scanned.

Power
-----

The top routes signals on M1 to M7. Its M8 and M9 power mesh must be fed at
bump points on M9, 50 um apart for each rail, and reaches each shard's M6 power
pins through M7 vias. The static IR-drop budget of 3% per rail is split into
1% inside the shard and 2% from the bumps to the shard pins, because the drops
add. The macros alone draw 17.5 mW a shard (estimates from typical views). The
shard's own sign-off run measured 37.99 mW a shard under the sustained
workload, SRAMs, cells and clock tree together, and the top's IR-drop check
loads each placement with it. The shard read 0.58% of drop and the top 1.60%
(sign-off runs of the rebuild at commit 67f0c4d).

Open items
----------

The signed-off build uses a shard outline of 91.1 x 182.2 um and a die of
212.22 x 416.61 um, at 54.2% shard utilization. Every level and the ECO build
give SIGNOFF PASS in release 1.0 (commit 6029097), and ``signoff/pending`` is
empty.

Known weaknesses
----------------

- Two mutants survive the bench, each listed with its reason in the
  Jerboa-FTE testbench, section Mutant survivors: the READ kind's valid term in
  the compare stage and the counter reader's unit register, both judged
  unobservable at the ports and at the SRAM models. The sign-off command's
  bars are met at both levels.
- Three of the bench's checks look into the metadata SRAM model (writes
  counted and logged, a read made to disagree with its index), so they rest
  on the model's pins behaving as the kit's SRAM does. While the index-fault
  read is made, every assertion is held off (``$assertoff``), because the
  RTL's own assertion on the split record fires on exactly that read.
- The bench's ``counters`` run takes about 15 s alone (2^20 lookups for bit 20
  of a counter), so the eleven runs take about 18 s together against the 40 s
  allowed.
- DRC is judged on sampled windows (38 of 190 in the shard, 185 of 924 in the
  top), as the sign-off command samples dies of this size. Four more draws on
  the shard and two on the top passed too (run record: DRC on further
  windows), but their union was not counted.
- The scan bypass of the reset synchronizer is a multiplexer written as
  ``?:``. It passes because ``core_rst_n`` is not named a reset in synthesis,
  and a bypass cell behind a wrapper would not depend on that.
- The crossings listed as ``other`` (the synchronous capture of ``hresetn``
  and both resets in shift mode) rest on their written reasons, and shift mode
  is not searched for crossings.
- The func-mode budgets of the scan ports and of ``core_rst_n`` (100 ps) are
  the project's choice, because the specification gives them only in shift
  mode.
- The hand-off SDC files are written in a session that holds both corners.
  The driving cell's library is renamed to the FF one in the ``fast`` files,
  and the check loads each file with its own corner's Liberty.
- The grade's SRAM derate (1.52 late, 0.69 early) acts on the macros' cell
  delays only, and their setup and hold times keep their typical 50 ps. The
  derate is the kit's median standard-cell ratio, not a characterization of
  the SRAM.
- The grade's shard outputs keep 15 ps a side of the 806 ps crossing over the
  worst measured groups (run record: Spine crossings for the 1.2 GHz grade).
  The split was measured on release 1.0's layouts, and the grade's shard has a
  shorter insertion delay (183.8 ps against 211.4 ps at SS), so only flat
  timing of the grade, which passes, judges the boundary as built.
- The grade's top holds the buffers at the scan chains' tails through
  placement, because setup repair at 833 ps removed two of them and the chain
  reordering needs them.
- The macro-path figures of the grade are estimates that rest on the
  typical-only SRAM views, as in release 1.0.
- The spare base's utilization reads 54.43% against the band's ceiling of
  54.5%, about 12 um2 of cells. It rests on the spare flip-flops joining the
  tree after it is built. As sinks of the tree they changed its clustering,
  and hold repair then put the base at 54.6 to 54.9% (run record: Spare-cell
  base and the late change as a metal-only ECO).
- The spare shard's mean clock insertion delay is 200.7 ps at SS and 120.2 ps
  at FF against release 1.0's 211.4 and 129.9 ps, and release 1.0's top tree
  is kept as built for the latter. No limit holds the difference. Flat timing
  across both levels judges the crossings, and its worst hold path at FF lies
  inside a shard.
- The spare shard signs off with less hold than release 1.0's (+6.0 ps, and
  +5.4 ps after the metal-only change, against +8.5 ps).
- A spare flip-flop hangs on the nearest leaf of the tree, so its skew was not
  balanced by the tree builder. A change that uses one must time it. The
  present change uses none, and no change has yet been tried that does.
- The metal-only change realizes only the functions that its table lists
  (AND-OR, OR-AND, AND and OR of two to five inputs, NAND, NOR, inversion,
  exclusive OR, buffer), and any other gate in a changed cone stops the stage.
  The changed cones are found by random simulation as in release 1.0.
- The floorplan and scan check reads release 1.0's setup on the spare builds,
  which holds while the spare setup adds only the clusters.
- The SRAM-input estimate names and leaves out 16 write-data pins of the
  metadata SRAM, which are tied off and so untimed.
- Low-power grade: the sign-off command's testbench runs in Verilator, and
  whether a failed macro-gate assertion fails it there was not checked. That
  is the sign-off command's own behaviour, which the project does not test.
  The assertion was seen to fail a ``make lp-bench`` run with a gate held open
  (17,486 failures), and ``make lp-bench`` runs in CI and in ``make signoff``.
- Low-power grade: its sign-off hold is +4.1 ps at FF, on an input port path,
  against release 1.0's +8.5 ps. Flat timing reads +8.8 ps at FF.
- Low-power grade: its layout frees the platform's delay cells (HB*) for hold
  repair, which release 1.0's setup bars with the other smallest sizes, and
  2,076 of them stand in the routed shard. The power saving rests on the
  kit's SRAM view, which charges every clock edge whatever ``ce`` is, so it is
  an estimate.
- Low-power grade: no further register group was gated (the Jerboa-FTE plan,
  section Low-power grade: gated macro clocks).
- Low-power grade: a flat-timing run on the working build, before the
  recorded sign-off runs, read +270.4 ps of setup at FF where the release run
  reads +259.7 ps. The top's parasitics that it read differed and are not
  kept, so the cause was not traced (run record: Low-power grade, section Own
  checks).
- Two-slot derivative: its shard's mean clock insertion delay is 184.2 ps at
  SS and 107.0 ps at FF, 27 and 23 ps below release 1.0's 211.4 and 129.9 ps,
  and release 1.0's top tree is kept as built. No limit holds the difference,
  and only flat timing across both levels judges the crossings.
- Two-slot derivative: flat timing reads hold +4.8 ps at FF and +7.7 ps at
  SS, against +9.6 ps at FF for release 1.0. The worst path starts at a top
  input port whose delay is given against the mean arrival of the shard's
  registers, which the shorter insertion delay moves earlier.
- Two-slot derivative: its power figures rest on the kit's SRAM views, which
  charge each macro clock edge alike for a 256x256 and a 256x128, so the
  macro power falls with the macro count. A real 256x256 access draws more,
  and the saving against the low-power grade (26.14 against 27.85 mW) is not
  claimed.
- Two-slot derivative: its scan chains are stitched by clock branch, a
  setting of the shared stitching step that only the derivative turns on,
  and a datapath region wider than the plan's 18 um was not tried.
- The Murphi models leave out the spine, response back-pressure, ages,
  counters, FULL, resets and levels above 2 (Murphi models of the shard
  pipeline and the mover, section What the models leave out).
