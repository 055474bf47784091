Releases
========

Each release is a commit at which ``make signoff`` and ``make handoff``, and
from release 1.1 on ``make compare-release``, were run in a fresh clone with an
empty build folder. A release signs off every configuration under the release
bars, with no item open in ``signoff/pending``, and rebuilds the configurations
of the earlier releases to the same flow outputs. The sign-off logs, the lines
of the own checks, the byte comparison and the hand-off listing of the last
release are kept beside this record, as listed in Runs.

Release 1.0
-----------

Release 1.0, at commit 6029097, is the 1.1 GHz engine: the shard
``fte_shard``, the top ``fte_top``, and both again after the late change as an
ECO (``fte_shard_eco``, ``fte_top_eco``). It was built by ``make signoff`` and
then ``make handoff`` in a fresh clone of commit 6029097 with an empty build
folder, in 3,191 s and 45 s of wall time. All four configurations gave SIGNOFF
PASS under the release bars, every own check passed, the hand-off was written
and loaded, and ``signoff/pending`` was empty. Releases 1.1 to 1.3 rebuild its
four configurations with the same scripts, constraints and settings, and they
sign off again.

The first estimates were 24,000 cells a shard and 16,000 at the top. The first
synthesis at the largest stash depth gave 12,077 cells a shard, so at RTL
freeze the planned shard size was corrected to about 12,000, and the
specification's locked count for the shard is now 24,000, twice that, as a
ceiling. The top keeps 32,000, twice its estimate, against 15,418 cells in the
spine. The sign-off configurations hold the synthesized cells to these
ceilings themselves (``size_ratio = 1.0``). No logic was added to approach the
first estimates. Every function of the specification is in the 12,077 cells,
and cells added only to fill a count would cost area, power and routing. The
design holds 63,701 cells at all levels, against the first estimate of about
110,000.

Release 1.1
-----------

Release 1.1, at commit bf4449e, added the 1.2 GHz grade (``fte_shard_1g2``,
``fte_top_1g2``): the frozen RTL with the late change, synthesized and laid
out afresh against 833 ps on release 1.0's outlines, pins, pin order, macro
placements and power grid (the Jerboa-FTE plan, section Speed grade at
1.2 GHz). It was built by ``make signoff``, ``make handoff`` and ``make
compare-release`` in a fresh clone of commit bf4449e with an empty build
folder, in 7,322 s, 127 s and 18 s of wall time.

The four configurations of release 1.0 and the grade's ``fte_shard_1g2`` and
``fte_top_1g2`` gave SIGNOFF PASS under the release bars. Every own check of
both grades passed, the hand-off of both grades was written and loaded, and
release 1.0's netlists and routed DEF were byte-identical to a build of commit
6029097. ``signoff/pending`` was empty. The mutant check caught 30 of 30 and
19 of 20 at both levels of both grades.

Release 1.2
-----------

Release 1.2, at commit 4567bdd, added a spare-cell base of the 1.1 GHz shard
(``fte_shard_spare``) and made the late change again on it in metal only
(``fte_shard_spare_eco``), with the tops around them, ``fte_top_spare`` and
``fte_top_spare_eco``. The base holds 168 spare cells in 14 clusters, placed
and fixed before global placement, and the changed cones were rebuilt from
them with no cell added, removed, moved or resized (the Jerboa-FTE plan,
section Spare cells and a metal-only late change). Each configuration's stage
settings became variables of its own setup that release 1.0's stage scripts
read.

It was built by ``make signoff``, ``make handoff`` and ``make
compare-release`` in a fresh clone of commit 4567bdd with an empty build
folder, in 5,378 s, 212 s and 21 s of wall time. Synthesis and place and route
ran at 8 threads (the ECOs and the tops' stages at 4), the sign-off runs at 3
threads each, five side by side, and the own checks at 4. The six
configurations of releases 1.0 and 1.1 and the four spare configurations gave
SIGNOFF PASS under the release bars, every own check passed, the hand-off of
all ten was written and loaded, and ``signoff/pending`` was empty.

Closed in this release were every target in all three releases, the design
review's items E1 to E4, the hand-off of the spare configurations, and release
1.0's 14 and the grade's 8 flow outputs equal to builds of commits 6029097 and
bf4449e (GDS apart from the dates).

Release 1.3
-----------

Release 1.3, at commit f724647, added a low-power grade of the 1.1 GHz engine
(``fte_shard_lp``, ``fte_top_lp``) whose shard gates each SRAM macro's clock
with the macro's chip enable (the Jerboa-FTE plan, section Low-power grade:
gated macro clocks). ``power_mw`` falls from 37.99 to 27.85 mW a shard and
from 159.40 to 118.84 mW at the top, estimates that rest on the kit's SRAM
view. The power work is recorded in the run record Low-power grade.

It was built by ``make signoff``, ``make handoff`` and ``make
compare-release`` in a fresh clone of commit f724647 with an empty build
folder, in 5,445 s, 170 s and 24 s of wall time. Synthesis and place and route
ran at 8 threads (the ECOs and the tops' stages at 4), the six shards'
sign-off runs at 2 threads each side by side, the six tops' in two groups of
three at 5 threads, and the own checks at 4. The ten configurations of
releases 1.0 to 1.2 and the low-power grade's two gave SIGNOFF PASS under the
release bars, the grade with its power goals met (``power_mw`` 27.85 and
118.84 mW against 34.0 and 143.5). Every own check passed, the hand-off of all
twelve was written and loaded, the flow outputs of releases 1.0 to 1.2 were
byte-identical to builds of commits 6029097, bf4449e and 4567bdd, and
``signoff/pending`` was empty.

Closed in this release were every target in all four releases, the power
goals, the design review's items L1 and L2, the grade's hand-off, and release
1.0's 14, the 1.2 GHz grade's 8 and release 1.2's 10 flow outputs equal to
builds of commits 6029097, bf4449e and 4567bdd (GDS apart from the dates). The
184 hand-off files of release 1.2 other than logs keep their sha256 in the new
listing. No sign-off item is pending.

The release run was first made at commit 40c83c8, with the same verdicts and
figures. CI failed there at the grade top's step, which checked the lock alone
and so judged nothing in a clone without the lock. The release commit f724647
adds the design check at that step and changes nothing that a flow or
sign-off reads. From a fresh clone of commit f724647 with an empty ``HOME`` and
no lock beside it, CI passed in 643 s with eight jobs on an otherwise idle
machine.

The figures of the targets table in the project's README (section Targets and
results) come from this run: whole sign-off runs of every configuration under
the release bars and the own checks of all four releases, and for the
low-power grade the sign-off of ``fte_shard_lp`` and ``fte_top_lp``, ``make
lp-own-checks`` and ``make grade-macro-estimate``. The configurations of
releases 1.0 to 1.2 rebuild byte for byte in this run, so their figures are
those of their releases.

At release 1.3, release 1.0's design is signed off at commit 6029097, both
grades at release 1.1 (commit bf4449e), all ten configurations at release 1.2
(commit 4567bdd), and all twelve, the low-power grade among them, at release
1.3 (commit f724647).

Release 1.4
-----------

Release 1.4, at commit 2807f38, added a derivative with two-slot SRAM macros
(``fte_shard_pair``, ``fte_top_pair``): its shard keeps each bucket's four
slots in two ``fakeram7_256x256`` macros, so the engine holds 12 macros
instead of 20, with the function, outline, pins and pin order of release 1.0's
shard, and its top is release 1.0's top as built, timed again with the
derivative's shard views and merged again (the Jerboa-FTE plan, section
Two-slot derivative). The derivative's work is recorded in the run record
Two-slot derivative. The release also cut the project's README to its
targets, with the release narratives moved here and every known weakness to
the integration notes, section Known weaknesses.

It was built on 2026-12-25 by ``make signoff``, ``make handoff`` and ``make
compare-release`` in a fresh clone of commit 2807f38 with an empty build
folder, in 8,042 s, 264 s and 37 s of wall time. Synthesis and place and route
ran at 8 threads (the ECOs and the tops' stages at 4), the seven shards'
sign-off runs at 2 threads each side by side, the seven tops' in a group of
four and then a group of three at 4 threads, and the own checks at 4. The four
references of ``make compare-release`` were fresh clones of commits 6029097,
bf4449e, 4567bdd and f724647, each built by the make targets of its flows
alone (156, 135, 232 and 230 s, beside the start of the release run).

All fourteen configurations gave SIGNOFF PASS under the release bars, the
``record`` check among the passed ones:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - Setup, hold (ps)
   * - ``fte_shard``, ``fte_shard_eco``
     - 37.994, 37.995
     - +101.9 and +101.5, +8.5 and +8.3
   * - ``fte_top``, ``fte_top_eco``
     - 159.40, 159.41
     - +39.4, +10.9
   * - ``fte_shard_1g2``, ``fte_top_1g2``
     - 41.371, 173.19
     - +35.7 and +32.6, +9.0 and +9.4
   * - ``fte_shard_spare``, ``fte_shard_spare_eco``
     - 38.143, 38.146
     - +116.1 and +67.8, +6.0 and +5.4
   * - ``fte_top_spare``, ``fte_top_spare_eco``
     - 160.01, 160.02
     - +39.4, +10.9
   * - ``fte_shard_lp``, ``fte_top_lp``
     - 27.847 (goal at most 34.0), 118.84 (at most 143.5)
     - +120.0 and +39.4, +4.1 and +10.9
   * - ``fte_shard_pair``, ``fte_top_pair``
     - 26.144 (goal at most 34.0), 112.02 (at most 143.5)
     - +112.1 and +39.4, +12.1 and +10.9

The derivative's top meets the die-area goal (88,413 um2 within 88,400 to
88,430). Every own check of the five releases passed (``runs/own_checks.txt``:
``make own-checks``, flat timing after the ECO, ``make grade-own-checks``,
``make spare-own-checks``, ``make lp-own-checks``, ``make pair-own-checks``,
the grade's and the derivative's testbench runs, the power reports by group
and the path reports). For the derivative: flat timing across both levels
with its shard in all four placements func setup +38.7 ps at SS and +269.2 ps
at FF, hold +7.7 and +4.8 ps, shift met; scan shift through its 4 shard and
20 top chains; the four-state simulation of RTL, synthesized and routed
netlists with 12 macro clock pins; the floorplan and scan check with the pair
column's rules; targets 5 of 5, utilization 54.2% (8,661.8 of 15,992.8 um2)
in the band 53.5 to 54.5%; spare reach 30.6 um against 35.0 um; mean
insertion delay 184.2 ps at SS and 107.0 ps at FF; SRAM inputs +129.9 ps of
setup at SS and +31.4 ps of hold at FF; ``make pair-bench`` 12 runs BENCH
PASS. ``make handoff`` wrote 414 files (264 other than logs), loaded each SDC
on its own (check-handoff PASS), and lists the derivative's shard LEF and pin
order as equal to release 1.0's; the 224 files of release 1.3's listing other
than logs keep their sha256. ``make compare-release`` found release 1.0's 14,
the 1.2 GHz grade's 8, release 1.2's 10 and the low-power grade's 6 flow
outputs equal to the reference builds (GDS apart from the dates).
``signoff/pending`` was empty.

Closed in this release were the derivative's targets and ``power_mw`` goals,
the design review's items P1 to P4, the derivative's hand-off, the short
README, and the flow outputs of releases 1.0 to 1.3 equal to builds of their
commits. CI from a fresh clone of commit 2807f38 with an empty ``HOME`` and
no lock beside it passed in 1,002 s with eight jobs, with the derivative's
shard lock and bench checks, top lock and design checks, ``make pair-bench``,
its placed shard with the floorplan check, its own checks' bad inputs and its
early sign-off (``runs/ci.txt``).

The figures of the project's README, section Targets and results, come from
this run. The configurations of releases 1.0 to 1.3 rebuild byte for byte in
it, so their figures are those of their releases.

At release 1.4, release 1.0's design is signed off at commit 6029097, both
grades at release 1.1 (commit bf4449e), all ten configurations at release 1.2
(commit 4567bdd), all twelve at release 1.3 (commit f724647), and all
fourteen, the two-slot derivative among them, at release 1.4 (commit
2807f38).
