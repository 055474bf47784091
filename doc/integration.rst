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
buffer, which takes 256 cycles. The parser must wait for ``reqN_ready``, which
rises only when all four shards are ready, and the table is empty then.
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
