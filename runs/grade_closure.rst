Closure of the 1.2 GHz grade
============================

The grade's shard was synthesized from the late-change RTL against 833 ps and
the grade's macro derate (1.52 late, 0.69 early), and laid out on release
1.0's floorplan, grid and stage scripts with SLVT cells added to the libraries
that repair may use. The top was synthesized against the grade's constraints
around the grade's shard views and laid out the same way. Both levels were
built with 8 threads (the top's stages with 4) from the working tree between
commits 3e6666a and d708c5d on 2026-12-23.

Worst paths at placement
------------------------

Release 1.0 projected three classes to fail at 833 ps: the spine counters'
carry, the request lanes' valid into their clock gates, and flat timing. Each
was read at placement before routing. ``make grade-path-classes`` reads the
first two on a top stage under the grade's constraints.

.. list-table::
   :header-rows: 1

   * - Class (worst setup slack, ps)
     - release 1.0 top, placement
     - release 1.0 top, routed
     - grade top, placement
     - grade top, routed
   * - spine counter carry (``u_spine_counters.counts``)
     - +19.3
     - -43.9
     - +127.6
     - +28.3
   * - request valid into its clock gate (``reqN_valid`` to ``u_ingress*.u_*_gate``)
     - +120.8
     - -4.3
     - +183.1
     - +81.3

Release 1.0's netlist, synthesized against 909 ps, reads -43.9 and -4.3 ps on
its routed top under the grade's constraints, close to the -37 and -8 ps that
were projected. Synthesized against 833 ps, the same RTL gives the counter's
32-bit increment 108 ps more slack at placement on the same floorplan, and the
request valid 62 ps more. Synthesis at the grade's clock was the cause and the
fix of both classes, so no placement region, useful skew or RTL change was
needed for them. In the first pass the worst setup path of the grade's placed
shard was the shard counters' carry (+42.4 ps), then the key compares after
INDEX (+50.3 ps), and the placed top read +83.1 ps over all paths (final
build: +41.4 and +74.6 ps).

First pass and its two faults
-----------------------------

The first pass routed both levels (flow figures: shard +34.6 ps setup and +2.3
ps hold, top +55.8 and +11.1 ps) with two faults on the way, each mended by a
named replacement in the grade's stage scripts:

- At 833 ps the top's setup repair removed the buffers at the tails of two
  scan chains, so the clock stage, which reorders every chain by leaf of the
  tree, stopped (``chain behind scan_in[16] ends without its output
  buffer``). The tail buffers are held through placement and freed for the
  reordering.
- Filler placement found no filler for the SLVT implant (``DPL-0050``). The
  SLVT fillers join release 1.0's list, and the GDS takes the SLVT cells'
  layout.

The shard's sign-off run of the first pass passed every check but the run
record, with +43.7 ps of setup and +2.9 ps of hold at FF. Detailed routing had
taken 7.5 ps of hold from the repaired global route (+9.8 to +2.3 ps), which
would leave nothing of the 4 to 6 ps that flat timing reads worse inside a
shard. The grade's route stage therefore repairs hold to 14 ps on global
routes. The first pass also used placeholder port budgets (376 and 417 ps),
which the measured split replaced (run record: Spine crossings for the 1.2
GHz grade).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass
     - final build
   * - shard port budgets, input arrival and output required (ps)
     - 376, 417
     - 560, 514
   * - shard sign-off setup at SS, hold (ps)
     - +43.7, +2.9
     - +35.7, +9.0
   * - top sign-off setup at SS, hold (ps)
     - not run to the end
     - +32.6, +9.4
   * - flat timing, func setup at SS and hold at FF (ps)
     - not run
     - +32.6, +9.4
   * - SLVT cells, shard and top
     - 261 (1.8%) shard
     - 474 of 15,439 (3.1%), 455 of 19,405 (2.3%)
   * - shard cells (synthesis), utilization
     - 12,020, 53.7%
     - 12,092, 54.1%

Sign-off of ``fte_shard_1g2`` gave SIGNOFF PASS and recorded its figures. The
top's run failed only DRC and LVS, which read a GDS merged before its last
layout; LVS passed on the merged GDS in a run of its own (``--only drc,lvs``).
The grade's own checks (``make grade-own-checks``) all passed on the final
build. The release run repeats all of this from an empty build folder.

Not done: no placement region, useful-skew buffer or RTL patch was tried,
because no path needed one. The macros' setup and hold times are not derated,
since the derate acts on cell delays only.
