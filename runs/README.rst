Runs
====

Each row is a run that decided something. Slack is at the SS corner for setup
and the worst of SS and FF for hold, in ps. Area is the standard-cell area of
the level without fill, in um2; utilization counts macros and taps too.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, stash depth 4 to 12
     - shard
     - synthesis
     - +8 to +15 (estimate)
     -
     -
     -
     -
     - 9,829 to 11,699 cells
     - First synthesis and the stash depth
   * - shard first pass
     - shard
     - sign-off, SIGNOFF PASS
     - +85.8
     - 0
     - +8.6
     - 0
     - 0
     - 2,591, 53.0%
     - Shard first pass
   * - shard outline trial, 91.1 x 182.2 um
     - shard
     - detailed route
     - +96.3
     - 0
     - +10.1
     - 0
     - 0
     - 54.2%
     - Shard outline for 54% utilization
   * - top, early abstract, first constraints
     - top
     - detailed route
     - -54.5
     -
     - +8.0
     - 0
     - 0
     - 20,521 cells
     - Top first pass
   * - top first pass
     - top
     - sign-off
     - +50.1
     - 0
     - +11.8
     - 0
     - 0
     - 80.8%
     - Top first pass
   * - late change ECO
     - shard
     - sign-off, SIGNOFF PASS
     - +84.4
     - 0
     - +8.6
     - 0
     - 0
     - 19 cells added, 18 removed
     - Late change as an ECO
   * - rebuild on 91.1 x 182.2 um, ``make signoff`` from an empty build folder at commit 67f0c4d
     - shard
     - sign-off, SIGNOFF PASS
     - +101.9
     - 0
     - +8.5
     - 0
     - 0
     - 2,617, 54.2%
     - Shard outline for 54% utilization
   * - the same run, late change ECO
     - shard
     - sign-off, SIGNOFF PASS
     - +101.5
     - 0
     - +8.3
     - 0
     - 0
     - 19 cells added, 18 removed
     - Late change as an ECO
   * - the same run
     - top
     - sign-off, SIGNOFF PASS
     - +39.4
     - 0
     - +10.9
     - 0
     - 0
     - 3,704, 80.7%
     - Shard outline for 54% utilization
   * - the same run, top around the ECO shard
     - top
     - sign-off, SIGNOFF PASS
     - +39.4
     - 0
     - +10.9
     - 0
     - 0
     - 3,704, 80.7%
     - Late change as an ECO
   * - the same run, flat timing of both levels before and after the ECO
     - top and four shards
     - own check, pass
     - +38.7
     - 0
     - +9.6
     -
     -
     -
     - Shard outline for 54% utilization
   * - release: ``make signoff`` with the release bars from an empty build folder at commit d560632, bench with rotation windows and 2^20 lookups
     - shard, ECO shard, top, top around the ECO shard
     - sign-off, SIGNOFF PASS at every level
     - +101.9 shard, +101.5 ECO, +39.4 top
     - 0
     - +8.5 shard, +8.3 ECO, +10.9 top
     - 0
     - 0
     - 54.2%; 19 cells added, 18 removed
     - Shard outline for 54% utilization; Late change as an ECO
   * - the same run, own checks
     - both levels, before and after the ECO
     - own checks, all pass
     - +38.7 flat at SS, +257.0 at FF
     - 0
     - +9.6 flat at FF
     -
     -
     -
     - Shard outline for 54% utilization
   * - release again: ``make signoff`` from an empty build folder at commit 9869a2a, bench with the exact lookup latency, top ECO configuration with a [frozen] table from the frozen top's netlist
     - shard, ECO shard, top, top around the ECO shard
     - sign-off, SIGNOFF PASS at every level; own checks all pass
     - +101.9 shard, +101.5 ECO, +39.4 top; +38.7 flat at SS
     - 0
     - +8.5 shard, +8.3 ECO, +10.9 top; +9.6 flat at FF
     - 0
     - 0
     - DEF and netlists byte-identical to the run at d560632
     - Late change as an ECO
   * - release under the corrected limits: ``make signoff`` from an empty build folder at commit eeab5c9, shard ceiling of 24,000 cells, die-area goal, one goal on the late change's instances in total
     - shard, ECO shard, top, top around the ECO shard
     - sign-off, SIGNOFF PASS at every level; own checks all pass
     - +101.9 shard, +101.5 ECO, +39.4 top; +38.7 flat at SS
     - 0
     - +8.5 shard, +8.3 ECO, +10.9 top; +9.6 flat at FF
     - 0
     - 0
     - die 16,598 um2; 37 cells changed of at most 460; DEF and netlists byte-identical to the run at 9869a2a
     - Late change as an ECO
   * - release 1.0: ``make signoff`` and ``make handoff`` in a fresh clone of commit 6029097 with an empty build folder (3,191 s and 45 s at 8 threads); bench with the SRAM-model checks, hand-off SDC by mode and corner
     - shard, ECO shard, top, top around the ECO shard
     - sign-off, SIGNOFF PASS at every level; own checks and hand-off load check all pass
     - +101.9 shard, +101.5 ECO, +39.4 top; +38.7 flat at SS
     - 0
     - +8.5 shard, +8.3 ECO, +10.9 top; +9.6 flat at FF
     - 0
     - 0
     - mutants 30 of 30 and 19 of 20 at both levels; DEF and netlists byte-identical to the run at eeab5c9
     - Late change as an ECO
   * - 1.2 GHz grade, first pass: synthesis against 833 ps, release 1.0's stage scripts under the grade's setup, placeholder shard budgets 376/417 ps
     - grade shard, grade top
     - shard sign-off, all but the record; top routed
     - +43.7 shard (sign-off), +55.8 top (flow)
     - 0
     - +2.9 shard, +11.1 top (flow)
     - 0
     - 0
     - shard 53.7%, 261 SLVT cells
     - Closure of the 1.2 GHz grade
   * - 1.2 GHz grade, final build: shard budgets 560/514 ps from the measured crossings, hold repaired to 14 ps on the shard's global routes
     - grade shard, grade top
     - sign-off, SIGNOFF PASS (shard), top passing all but DRC and LVS of a stale GDS, which then passed alone; grade own checks all pass
     - +35.7 shard, +32.6 top; +32.6 flat at SS
     - 0
     - +9.0 shard, +9.4 top; +9.4 flat at FF
     - 0
     - 0
     - shard 54.1%; SLVT 3.1% shard, 2.3% top
     - Closure of the 1.2 GHz grade; Spine crossings for the 1.2 GHz grade
   * - release run at commit f7ef141: ``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh clone with an empty build folder
     - all six configurations
     - SIGNOFF PASS for five; ``fte_top_1g2`` failed DRC and LVS because the grade top's picture stopped its make call before the GDS merge; own checks of both grades, hand-off and comparison passed
     - as the next row
     - 0
     - as the next row
     - 0
     -
     - release 1.0's 14 files equal to commit 6029097's build
     - this table
   * - release 1.1: ``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh clone of commit bf4449e with an empty build folder (7,322 s, 127 s and 18 s at 8 threads)
     - all six configurations
     - SIGNOFF PASS for all six under the release bars; own checks of both grades, hand-off load check of 32 files and comparison with a build of commit 6029097 pass
     - +101.9 shard, +101.5 ECO, +39.4 top; grade +35.7 shard, +32.6 top; flat +38.7 and +32.6 at SS
     - 0
     - +8.5 shard, +8.3 ECO, +10.9 top; grade +9.0 shard, +9.4 top; flat +9.6 and +9.4 at FF
     - 0
     - 0
     - release 1.0's netlists and routed DEF byte-identical to commit 6029097's build, its GDS apart from the dates
     - Closure of the 1.2 GHz grade
   * - DRC on other draws of windows, seeds 2 to 5 (shard) and 2, 3 (top), on the release run's layouts
     - shard, top
     - sign-off ``drc`` check alone
     -
     -
     -
     -
     - 0
     -
     - DRC on further windows
   * - spare base, first runs: spare flip-flops as sinks of the tree, hold target 8, 10 and 14 ps on global routes
     - spare shard
     - route, flow figures
     - +106.5 to +107.5
     - 0
     - +2.5 to +10.4
     - 0
     - 0
     - 54.6% to 54.9%, outside the band
     - Spare-cell base and the late change as a metal-only ECO
   * - spare base: spare flip-flops on the nearest leaf after the tree, hold target 8 ps
     - spare shard
     - sign-off, SIGNOFF PASS (recorded)
     - +116.1
     - 0
     - +6.0
     - 0
     - 0
     - 2,648.5, 54.4%
     - Spare-cell base and the late change as a metal-only ECO
   * - metal-only late change, runs 1 to 3: spares by kind, then by realization, five clusters over the index
     - spare shard
     - route, flow figures
     - -252.7, -126.2, +3.5
     -
     - +2.6 to +10.4
     - 0
     - 0
     -
     - Spare-cell base and the late change as a metal-only ECO
   * - metal-only late change, run 4: an AND of an OR fused into one OA211
     - spare shard
     - sign-off, SIGNOFF PASS (recorded)
     - +67.8
     - 0
     - +5.4
     - 0
     - 0
     - 2,648.5; 46 instances rewired (0.29%)
     - Spare-cell base and the late change as a metal-only ECO
   * - tops around the spare base and the metal-only change (release 1.0's top layout kept)
     - top
     - sign-off, SIGNOFF PASS (recorded)
     - +39.4
     - 0
     - +10.9
     - 0
     - 0
     - 3,704.4
     - Spare-cell base and the late change as a metal-only ECO
   * - release 1.2: ``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh clone of commit 4567bdd with an empty build folder (5,378 s, 212 s and 21 s; flows at 8 threads, sign-off runs at 3, five side by side)
     - all ten configurations
     - SIGNOFF PASS for all ten under the release bars; own checks of all three releases, hand-off load check of 56 files and comparisons with builds of commits 6029097 and bf4449e pass
     - spare +116.1 shard, +67.8 metal-only, +39.4 tops; flat +38.7 at SS before and after the change
     - 0
     - spare +6.0 shard, +5.4 metal-only, +10.9 tops; flat +7.0 at FF
     - 0
     - 0
     - 14 and 8 flow outputs equal to builds of commits 6029097 and bf4449e; spare base 54.4%
     - Spare-cell base and the late change as a metal-only ECO
   * - low-power grade, runs 1 to 3: gate in place of the SRAM clock buffer, sized to ICGx5, fed 3 levels above the leaf
     - low-power shard
     - route, flow figures (run 2 to sign-off, every check but the record passing)
     - +55.4, +83.7, +94.0
     - 0
     - +8.5, +7.5, +6.4 (run 2 sign-off +2.6)
     - 0
     - 0
     - run 1 not measured, 54.8%, 54.50%, outside the band
     - Low-power grade
   * - low-power grade, run 4: delay cells free for hold repair
     - low-power shard, top around it
     - sign-off, SIGNOFF PASS (recorded)
     - +120.0 shard, +39.4 top
     - 0
     - +4.1 shard, +10.9 top
     - 0
     - 0
     - 2,582.5, 54.0%; power 27.85 and 118.84 mW
     - Low-power grade
   * - release 1.3, first release run: ``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh clone of commit 40c83c8 with an empty build folder (4,993 s, 168 s and 24 s; flows at 8 threads, shard sign-off runs at 2, six side by side, tops' at 5, three side by side)
     - all twelve configurations
     - SIGNOFF PASS for all twelve under the release bars, power goals met (27.85 and 118.84 mW); own checks of all four releases, hand-off load check of 68 files and comparisons with builds of commits 6029097, bf4449e and 4567bdd pass
     - +120.0 low-power shard, +39.4 tops; flat +38.7 at SS
     - 0
     - +4.1 low-power shard, +10.9 tops; flat +8.8 at FF
     - 0
     - 0
     - 14, 8 and 10 flow outputs equal to builds of commits 6029097, bf4449e and 4567bdd; low-power shard 54.0%
     - Low-power grade (CI at this commit failed at the grade top's lock-only step; fixed at f724647)
   * - CI at commit f724647: ``.ci/run`` in a fresh clone with an empty ``HOME``, 8 jobs
     - both levels, all grades' CI steps
     - lock, design, bench, coverage and mutants at both levels; flows through placement and early sign-off; the low-power grade's lock, bench, design, testbench runs and placed shard
     -
     -
     -
     -
     -
     - passed in 643 s (``ci.txt``)
     - Low-power grade
   * - release 1.3: ``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh clone of commit f724647 with an empty build folder (5,445 s, 170 s and 24 s; flows at 8 threads, shard sign-off runs at 2, six side by side, tops' at 5, three side by side)
     - all twelve configurations
     - SIGNOFF PASS for all twelve under the release bars, power goals met (27.85 and 118.84 mW); own checks of all four releases, hand-off load check of 68 files and comparisons with builds of commits 6029097, bf4449e and 4567bdd pass
     - +120.0 low-power shard, +39.4 tops; flat +38.7 at SS
     - 0
     - +4.1 low-power shard, +10.9 tops; flat +8.8 at FF
     - 0
     - 0
     - 14, 8 and 10 flow outputs equal to builds of commits 6029097, bf4449e and 4567bdd; low-power shard 54.0%
     - Low-power grade

   * - two-slot derivative, run 0: the plan's first floorplan
     - derivative's shard
     - route
     - +111.7 (flow)
     - 0
     - +10.4 (flow)
     - 9 edges one track over at placement
     - 0
     - 8,719.7, 54.52% (above the band)
     - Two-slot derivative
   * - two-slot derivative, runs 1 to 3: macro gates a level higher, chains stitched by clock branch, each alone and together
     - derivative's shard
     - route
     - +116.8, +63.3 and +37.6 (flow)
     - 0
     - +11.4 to +12.9 (flow)
     - 4 to 9 edges at placement
     - 0
     - 54.49%, 54.08% and 54.10%
     - Two-slot derivative
   * - two-slot derivative, run 2 under the release bars
     - derivative's shard
     - sign-off, FAIL on ``record`` alone (no row in ``signoff.csv``)
     - +81.2
     - 0
     - +12.4
     - 0
     - 0
     - 54.08%; power 26.32 mW
     - Two-slot derivative
   * - two-slot derivative, run 4: spare grid of two columns of seven (final)
     - derivative's shard, top around it
     - sign-off, SIGNOFF PASS (recorded)
     - +112.1 shard, +39.4 top
     - 0
     - +12.1 shard, +10.9 top
     - 9 edges one track over at placement
     - 0
     - 2,658.6, 54.16%; power 26.14 and 112.02 mW
     - Two-slot derivative

``releases.rst`` (Releases) records each release in a section of its own: its
commit, its release run and wall times, its verdicts and what it closed.

``signoff.csv`` holds the figures that the sign-off command recorded on the
layouts of commit 8a1817d (runs of their own with ``--record``, because a
release run only compares), ``cells_changed`` recorded on the build of commit
9869a2a, whose layouts are byte-identical to the release's, the grade's
figures recorded on the build of commit d708c5d, and the four spare
configurations' recorded on the build of commit d44866b, whose flow outputs
equal those of the release commit, the low-power grade's two recorded on
the layouts of commit 8964390, and the two-slot derivative's two recorded on
the layouts that commit 1ab71fe builds, whose figures the release run of
commit 2807f38 compared and passed (``record``). The ``signoff_*.txt`` files
hold the sign-off logs of release 1.4 (commit 2807f38) for all fourteen
configurations, ``own_checks.txt`` the lines of its own checks of all five
releases, its power reports by group, its path reports of the pair write, its
hand-off check and the verdicts of its comparison, ``release_compare.txt`` its
comparison of release 1.0's, the 1.2 GHz grade's, release 1.2's spare
configurations' and the low-power grade's flow outputs with builds of commits
6029097, bf4449e, 4567bdd and f724647, and ``handoff_manifest.txt`` its
hand-off listing. The pictures ``fte_*_place.png`` and ``fte_*_final.png``
are of the placed and routed shard and top of release 1.0,
``fte_top_1g2_final.png`` of the grade's routed top in release 1.1, and
``fte_shard_spare_final.png`` of the routed spare base in release 1.2, drawn
by the flow's picture scripts and scaled to 320 pixels wide.
``fte_shard_lp_final.png`` is the low-power grade's routed shard with its five
macro clock gates in red and its spare clusters in blue, drawn by ``make
lp-picture``, and ``fte_shard_pair_final.png`` the derivative's routed shard
with its pair macros in green, its three macro clock gates in red and its
spare clusters in blue, drawn by ``make pair-picture``; the release run of
release 1.4 drew both again byte for byte.
