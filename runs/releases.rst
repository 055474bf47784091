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
