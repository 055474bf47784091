# Jerboa-FTE

Jerboa-FTE is the flow-table engine of one 200G port pair of a SmartNIC. It
takes LOOKUP, INSERT, UPDATE and DELETE operations on two request lanes, hashes
each 64-bit key with CRC-32C and keeps the table in four shards, each a
linear-hashing table of 256 buckets in five SRAM macros with a 12-entry stash
and a background mover that splits buckets under traffic. Responses leave on two
lanes, and a 32-bit AHB-Lite slave on the fabric clock holds the configuration
and the counters. It is built in ASAP7 at 1.1 GHz as one hardened shard
partition placed four times (the west pair mirrored) on a central spine, and
a 1.2 GHz speed grade of the same engine is a drop-in for it.

<img src="runs/fte_top_final.png" width="160" alt="fte_top, routed: four shard placements on the spine">

The routed top, from release 1.0 (commit 6029097).

## Release

| Release | Commit | Signed off at |
|---|---|---|
| 1.0 | 6029097 | SIGNOFF PASS under the release bars for `fte_shard`, `fte_shard_eco`, `fte_top` and `fte_top_eco`, every own check passing, hand-off written and loaded; `signoff/pending` empty |
| 1.1 | bf4449e | SIGNOFF PASS under the release bars for the four configurations of release 1.0 and for the 1.2 GHz grade's `fte_shard_1g2` and `fte_top_1g2`, every own check of both grades passing, hand-off of both grades written and loaded, release 1.0's netlists and routed DEF byte-identical to a build of commit 6029097; `signoff/pending` empty |
| 1.2 | 4567bdd | SIGNOFF PASS under the release bars for the six configurations of releases 1.0 and 1.1 and for the spare-cell base `fte_shard_spare`, its metal-only late change `fte_shard_spare_eco` and the tops around them, `fte_top_spare` and `fte_top_spare_eco`, every own check passing, hand-off of all ten written and loaded, the flow outputs of releases 1.0 and 1.1 byte-identical to builds of commits 6029097 and bf4449e; `signoff/pending` empty |
| 1.3 | f724647 | SIGNOFF PASS under the release bars for the ten configurations of releases 1.0 to 1.2 and for the low-power grade's `fte_shard_lp` and `fte_top_lp` with their power goals met (`power_mw` 27.85 and 118.84 mW against 34.0 and 143.5), every own check passing, hand-off of all twelve written and loaded, the flow outputs of releases 1.0 to 1.2 byte-identical to builds of commits 6029097, bf4449e and 4567bdd; `signoff/pending` empty |

Release 1.3 added a low-power grade of the 1.1 GHz engine whose shard gates
each SRAM macro's clock with the macro's chip enable (see the plan's section
"Low-power grade: gated macro clocks"): `power_mw` falls from 37.99 to
27.85 mW a shard and from 159.40 to 118.84 mW at the top, estimates that rest
on the kit's SRAM view. It was built by `make signoff`, `make handoff` and
`make compare-release` in a fresh clone of commit f724647 with an empty build
folder, in 5,445 s, 170 s and 24 s of wall time, with synthesis and place and
route at 8 threads (the ECOs and the tops' stages at 4), the six shards'
sign-off runs at 2 threads each side by side, the six tops' in two groups of
three at 5 threads, and the own checks at 4 (verdict and goal lines in
`runs/signoff_*.txt`, own-check, power-group and hand-off lines in
`runs/own_checks.txt`, the byte comparison in `runs/release_compare.txt`, the
hand-off listing in `runs/handoff_manifest.txt`, the power work in
`runs/low_power.rst`). Closed: every target below in all four releases, the
power goals, design-review items L1 and L2, the grade's hand-off, and release
1.0's 14, the 1.2 GHz grade's 8 and release 1.2's 10 flow outputs equal to
builds of commits 6029097, bf4449e and 4567bdd (GDS apart from the dates); the
184 hand-off files of release 1.2 other than logs keep their sha256 in the new
listing. CI passes from a fresh clone of the release commit with an empty
`HOME` in 643 s (`runs/ci.txt`). The release run was first made at commit
40c83c8 with the same verdicts and figures; CI failed there at one step, and
the release commit f724647 fixes that step and changes nothing that a flow or
sign-off reads. Open: the weaknesses listed below; no sign-off item is
pending.

Release 1.2 added a spare-cell base of the 1.1 GHz shard and made the late
change again on it in metal only: 168 spare cells in 14 clusters, placed and
fixed before global placement, and the changed cones rebuilt from them with no
cell added, removed, moved or resized (see the plan's section "Spare cells and
a metal-only late change"). Each configuration's stage settings are now
variables of its own setup that release 1.0's stage scripts read. It was built
by `make signoff`, `make handoff` and `make compare-release` in a fresh clone
of commit 4567bdd with an empty build folder, in 5,378 s,
212 s and 21 s of wall time, with synthesis and place
and route at 8 threads (the ECOs and the tops' stages at 4), the sign-off
runs at 3 threads each, five side by side, and the own checks at 4 (verdict
lines in `runs/signoff_*.txt`, own-check and hand-off lines in
`runs/own_checks.txt`, the byte comparison in `runs/release_compare.txt`, the
hand-off listing in `runs/handoff_manifest.txt`). Closed: every target below in
all three releases, design-review items E1 to E4, the hand-off of the spare
configurations, and release 1.0's 14 and the grade's 8 flow outputs equal to
builds of commits 6029097 and bf4449e (GDS apart from the dates). Open: the weaknesses
listed below; no sign-off item is pending.

Release 1.1 added the 1.2 GHz grade: the frozen RTL with the late change,
synthesized and laid out afresh against 833 ps on release 1.0's outlines,
pins, pin order, macro placements and power grid (see the plan's section
"Speed grade at 1.2 GHz"). It was built by `make signoff`, `make handoff` and
`make compare-release` in a fresh clone of commit bf4449e with an empty build
folder, in 7,322 s, 127 s and 18 s of wall time, and every configuration
signed off; the mutant check caught 30 of 30 and 19 of 20 at both levels of
both grades.

Release 1.0 was built by `make signoff` and then `make handoff` in a fresh
clone of commit 6029097 with an empty build folder, in 3,191 s and 45 s of wall
time. Releases 1.1 and 1.2 rebuild its four configurations with the same
scripts, constraints and settings, and they sign off again.

## Targets and results

Figures come from release 1.3, `make signoff` in a fresh clone of commit
f724647 with an empty build folder (whole sign-off runs of every configuration
under the release bars, and the own checks of all four releases), and from
the run records under `runs/`, except where a row names another run. The
configurations of releases 1.0 to 1.2 rebuild byte for byte in that run, so
their figures are those of their releases. Paths through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Specification | 1.1 GHz (release 1.0) | 1.2 GHz grade (release 1.1) | Spare base and metal-only change (release 1.2) | Run |
|---|---|---|---|---|---|
| Core clock at SS, 5% OCV, setup | 909 ps or 833 ps, 27 ps uncertainty | shard +101.9 ps, top +39.4 ps | shard +35.7 ps, top +32.6 ps | spare shard +116.1 ps, after the change +67.8 ps, tops +39.4 ps | sign-off, both levels |
| Hold at SS and FF | 8 ps uncertainty | shard +8.5 ps, top +10.9 ps (FF) | shard +9.0 ps, top +9.4 ps (FF) | spare shard +6.0 ps, after the change +5.4 ps, tops +10.9 ps (FF) | sign-off, both levels |
| Fabric clock, scan shift | 2.0 ns, 10 ns | met in both modes; shift setup +5.3 ns | met in both modes | met in both modes (release 1.0's top) | sign-off, top |
| Port budgets | requests 365/410 ps, responses 410/365 ps, AHB-Lite 1.1 ns | met; port skew 5.6 ps | met | met (release 1.0's top) | sign-off, top |
| Throughput | at least 1.6 operations per cycle | 1.653 | 1.653 (bench at 833 ps) | 1.653 | bench run `+test=workload` |
| Lookup latency | at most 13 cycles | 11 on each of 112 lookups without contention, 72 of them beside a lookup of another shard on the other lane | 11 | 11 | bench run `+test=latency` |
| Shard utilization | 54% | 54.2% in 91.1 x 182.2 um (die 16,598 um2, held by the specification to 16,590 to 16,610) | 54.1%, same outline (die 16,598 um2; top 88,413 um2, held to 88,400 to 88,430) | 54.4% with 168 spare cells, same outline, held to 53.5 to 54.5% | sign-off (`goals`); own check, `make check-targets` |
| Cell count | about 12,000 a shard, ceiling 24,000; 16,000 at the top, ceiling 32,000 | 12,072 a shard (12,491 after the ECO), 15,413 at the top, buffers and ties aside | 12,092 a shard, 15,565 at the top (synthesized) | 12,077 a shard as synthesized (release 1.0's netlist), 168 spare cells added in layout | sign-off, `size` |
| Channel between shards | at most 12 um | 11.91 um | 11.91 um | 11.91 um (release 1.0's top) | own check, `make check-targets` |
| SLVT share | at most 25% of cells | 0% | shard 3.1%, top 2.3% | 0% | own check, `make check-targets` |
| Static IR drop per rail | 3%, shared 1% shard and 2% top | shard 0.58%, top 1.60%, sum 2.18% | VDD 0.71% + 1.74% = 2.45%, VSS 0.68% + 1.27% = 1.95% (SRAMs at 4.4 and 1.65 mW) | VDD 0.61% + 1.61% = 2.22%, VSS 0.80% + 1.17% = 1.97% | sign-off, both levels; own check, `make check-targets` |
| Late change | at most 3% of the shard's instances; every level signs off again | 19 added, 18 removed, 0 resized: 37 of 15,349 instances, taps and fill aside (0.24%, bound 460); shard setup +101.5 ps, hold +8.3 ps; flat func setup +38.7 ps, hold +9.6 ps | in the RTL of the grade | metal only: 0 cells added, removed, resized or moved; 46 of 15,596 instances rewired (0.29%, bound 467), 20 spare gates used, 19 gates disconnected in place, 83 nets rerouted; shard setup +67.8 ps, hold +5.4 ps; flat func setup +38.7 ps, hold +7.0 ps (FF) | sign-off, `fte_shard_eco` (`goals`: `cells_changed`) and `fte_top_eco`; `make eco-count`; flat timing after the ECO; for the metal-only change sign-off of `fte_shard_spare_eco` (`frozen`, `goals`) and `fte_top_spare_eco`, `make eco-spare-count`, `make spare-own-checks` |
| DRC and LVS | no class beyond a stock block's | clean (sampled windows) | clean (sampled windows) | clean (sampled windows) | sign-off, both levels |
| Flat timing across both levels | no negative slack | func setup +38.7 ps at SS and +257.0 ps at FF, hold +26.0 ps at SS and +9.6 ps at FF; shift met | func setup +32.6 ps at SS and +215.6 ps at FF, hold +11.0 ps at SS and +9.4 ps at FF; shift met | before the change func setup +38.7 ps at SS and +265.2 ps at FF, hold +19.0 ps at SS and +7.0 ps at FF; after it +38.7, +264.1, +18.9 and +7.0 ps; shift met | own check, `make check-flat-timing`, `make grade-own-checks`, `make spare-own-checks` |
| Macro read path and SRAM inputs under the grade's derate (1.52/0.69) | estimate | +49.7 ps at 909 ps (about -26 ps if run at 833 ps) | +102.4 ps at 833 ps | SRAM inputs with the setup time scaled by 1.52: setup +136.9 ps at 909 ps, hold +19.5 ps at FF (release 1.0: +147.2 and +16.2 ps; grade: +134.3 and +17.8 ps) | `make grade-macro-estimate` |
| Power, sign-off `power_mw` (TT, workload activity, SRAM static figures included) | shard at most 34.0 mW and top at most 143.5 mW for the low-power grade; no goal for the others | shard 37.99 mW, top 159.40 mW (after the ECO 38.00 and 159.41) | shard 41.37 mW, top 173.19 mW | spare shard 38.14 mW, after the change 38.15 mW, tops 160.01 and 160.02 mW | sign-off, `power`, recorded in `runs/signoff.csv` |

Status at this commit: release 1.0's design is signed off at commit 6029097,
both grades at release 1.1, commit bf4449e, all ten configurations at
release 1.2, commit 4567bdd, and all twelve, the low-power grade among them,
at release 1.3, commit f724647. `signoff/pending` is empty.

Cell counts: the first estimates were 24,000 cells a shard and 16,000 at the
top. The first synthesis at the largest stash depth gave 12,077 cells a shard,
so at RTL freeze the planned shard size was corrected to about 12,000, and the
specification's locked count for the shard is now 24,000, twice that, as a
ceiling; the top keeps 32,000, twice its estimate, against 15,418 cells in the
spine. The sign-off configurations hold the synthesized cells to these
ceilings themselves (`size_ratio = 1.0`). No logic was added to approach the
first estimates: every function of the specification is in the 12,077 cells,
and cells added only to fill a count would cost area, power and routing. The
design holds 63,701 cells at all levels, against the first estimate of about
110,000.

Low-power grade (release 1.3), from the release run at commit f724647
(sign-off of `fte_shard_lp` and `fte_top_lp`, `make lp-own-checks` and
`make grade-macro-estimate`; the power work in `runs/low_power.rst`):

| Target | Specification | Low-power grade | Run |
|---|---|---|---|
| Power, sign-off `power_mw` | shard at most 34.0 mW, top at most 143.5 mW | shard 27.85 mW, top 118.84 mW | sign-off `goals`, `fte_shard_lp` and `fte_top_lp` |
| Core clock at SS, setup | 909 ps | shard +120.0 ps, top +39.4 ps | sign-off, both levels |
| Hold at SS and FF | 8 ps uncertainty | shard +4.1 ps, top +10.9 ps | sign-off, both levels |
| Die area | shard 16,590 to 16,610 um2, top 88,400 to 88,430 um2 | 16,598 and 88,413 um2 | sign-off `goals` |
| Shard utilization | 53.5 to 54.5% with the spare clusters | 54.0% (8,638.3 of 15,992.8 um2) | own check, `make lp-check-targets` |
| Mean clock insertion delay | beside release 1.0's 211.4 and 129.9 ps | 209.4 ps at SS, 124.0 ps at FF | `make grade-macro-estimate` (SRAM-input estimate) |
| Hold into the SRAM inputs at FF | beside releases 1.0 to 1.2 (+16.2 to +19.5 ps) | +18.3 ps, an estimate on the SRAMs' typical view | `make grade-macro-estimate` |
| Flat timing across both levels | no negative slack | func setup +38.7 ps at SS and +259.7 ps at FF, hold +23.7 ps at SS and +8.8 ps at FF; shift met | own check, `make lp-check-flat-timing` |
| Static IR drop per rail | 3%, shared 1% shard and 2% top | VDD 0.52% + 1.17% = 1.69%, VSS 0.46% + 0.86% = 1.32% | sign-off, both levels; own check, `make lp-check-targets` |
| Throughput, lookup latency | at least 1.6 operations per cycle, at most 13 cycles | 1.653, 11 | sign-off `bench` |

## Known weaknesses

- Two mutants survive the bench, each listed with its reason in
  `tb/README.rst`: the READ kind's valid term in the compare stage and the
  counter reader's unit register, both judged unobservable at the ports and
  at the SRAM models. The sign-off command's bars are met at both levels.
- Three of the bench's checks look into the metadata SRAM model (writes
  counted and logged, a read made to disagree with its index), so they rest
  on the model's pins behaving as the kit's SRAM does. While the index-fault
  read is made, every assertion is held off (`$assertoff`), because the RTL's
  own assertion on the split record fires on exactly that read.
- The bench's `counters` run takes about 15 s alone (2^20 lookups for bit 20
  of a counter), so the eleven runs take about 18 s together against the 40 s
  allowed.
- DRC is judged on sampled windows (38 of 190 in the shard, 185 of 924 in the
  top), as the sign-off command samples dies of this size. Four more draws on
  the shard and two on the top passed too (run record: DRC on further
  windows), but their union was not counted.
- The scan bypass of the reset synchronizer is a multiplexer written as `?:`.
  It passes because `core_rst_n` is not named a reset in synthesis; a bypass
  cell behind a wrapper would not depend on that.
- The crossings listed as `other` (the synchronous capture of `hresetn` and
  both resets in shift mode) rest on their written reasons, and shift mode is
  not searched for crossings.
- The func-mode budgets of the scan ports and of `core_rst_n` (100 ps) are the
  project's choice, because the specification gives them only in shift mode.
- The hand-off SDC files are written in a session that holds both corners;
  the driving cell's library is renamed to the FF one in the `fast` files,
  and the check loads each file with its own corner's Liberty.
- The grade's SRAM derate (1.52 late, 0.69 early) acts on the macros' cell
  delays only; their setup and hold times keep their typical 50 ps. The
  derate is the kit's median standard-cell ratio, not a characterization of
  the SRAM.
- The grade's shard outputs keep 15 ps a side of the 806 ps crossing over
  the worst measured groups (run record: Spine crossings for the 1.2 GHz
  grade). The split was measured on release 1.0's layouts, and the grade's
  shard has a shorter insertion delay (183.8 ps against 211.4 ps at SS), so
  only flat timing of the grade, which passes, judges the boundary as built.
- The grade's top holds the buffers at the scan chains' tails through
  placement, because setup repair at 833 ps removed two of them and the
  chain reordering needs them.
- The macro-path figures of the grade are estimates that rest on the
  typical-only SRAM views, as in release 1.0.
- The spare base's utilization reads 54.43% against the band's ceiling of
  54.5%, about 12 um2 of cells. It rests on the spare flip-flops joining the
  tree after it is built: as sinks of the tree they changed its clustering,
  and hold repair then put the base at 54.6 to 54.9% (run record: Spare-cell
  base and the late change as a metal-only ECO).
- The spare shard's mean clock insertion delay is 200.7 ps at SS and 120.2
  ps at FF against release 1.0's 211.4 and 129.9 ps, and release 1.0's top
  tree is kept as built for the latter. No limit holds the difference; flat
  timing across both levels judges the crossings, and its worst hold path at
  FF lies inside a shard.
- The spare shard signs off with less hold than release 1.0's (+6.0 ps, and
  +5.4 ps after the metal-only change, against +8.5 ps).
- A spare flip-flop hangs on the nearest leaf of the tree, so its skew was
  not balanced by the tree builder. A change that uses one must time it; the
  present change uses none, and no change has yet been tried that does.
- The metal-only change realizes only the functions that its table lists
  (AND-OR, OR-AND, AND and OR of two to five inputs, NAND, NOR, inversion,
  exclusive OR, buffer); any other gate in a changed cone stops the stage.
  The changed cones are found by random simulation as in release 1.0.
- The floorplan and scan check reads release 1.0's setup on the spare
  builds, which holds while the spare setup adds only the clusters.
- The SRAM-input estimate names and leaves out 16 write-data pins of the
  metadata SRAM, which are tied off and so untimed.
- Low-power grade: the sign-off command's testbench runs in Verilator, and
  whether a failed macro-gate assertion fails it there was not checked: that
  is the sign-off command's own behaviour, which the project does not test.
  The assertion was seen to fail a `make lp-bench` run with a gate held open
  (17,486 failures), and `make lp-bench` runs in CI and in `make signoff`.
- Low-power grade: its sign-off hold is +4.1 ps at FF, on an input port
  path, against release 1.0's +8.5 ps; flat timing reads +8.8 ps at FF.
- Low-power grade: its layout frees the platform's delay cells (HB*) for
  hold repair, which release 1.0's setup bars with the other smallest sizes;
  2,076 of them stand in the routed shard. The power saving rests on the
  kit's SRAM view, which charges every clock edge whatever `ce` is, so it is
  an estimate.
- Low-power grade: no further register group was gated (see the plan).
- Low-power grade: a flat-timing run on the working build, before the
  recorded sign-off runs, read +270.4 ps of setup at FF where the release run
  reads +259.7 ps; the top's parasitics it read differed and are not kept, so
  the cause was not traced (`runs/low_power.rst`).
- The Murphi models leave out the spine, response back-pressure, ages,
  counters, FULL, resets and levels above 2 (`model/murphi/README.rst`).

## Use

The test command is `.ci/run`, which installs what it needs and calls
`make ci`: the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the shard flow through placement with its floorplan and
scan checks and the equivalence proof, the own checks' bad inputs, the early
sign-off of both levels, for the 1.2 GHz grade the lock and bench checks at
833 ps and the early sign-off of its placed shard, the spare-cell base's
flow through placement and its early sign-off, and for the low-power grade
the lock and bench checks of its shard, the lock and design checks of its
top, its testbench runs with the macro gates' assertions in (`make lp-bench`)
and its shard's flow through placement with its early sign-off. From a fresh
clone of commit f724647 with an empty `HOME` and no lock beside it it passed
in 643 s with eight jobs on an otherwise idle machine (lines of its log in
`runs/ci.txt`). At commit 40c83c8 it failed at the grade top's step, which
checked the lock alone and so judged nothing in a clone without the lock;
f724647 adds the design check there and changes nothing else.
`make signoff` rebuilds every configuration from a clean checkout to GDS, one
flow after another, runs the sign-off command with its release bars (no item
may be open) on the six shard configurations side by side at 2 threads each
and then on the six tops, three at a time at 5 threads, and then the project's own checks (`make own-checks`, flat timing
again after the ECO, `make grade-own-checks`, `make spare-own-checks`,
`make lp-own-checks`, `make lp-bench`, `make lp-power-groups`, and the
grade's macro-path, SRAM-input and path-class reports). `make signoff-spare`
does the same for the four spare configurations alone. The sign-off command's
figures are recorded in `runs/signoff.csv` by runs of their own, because a
release run only compares against the record. `make compare-release
RELEASE_REFERENCE=DIR GRADE_REFERENCE=DIR SPARE_REFERENCE=DIR` compares the
netlists, routed DEF and GDS of release 1.0, of the 1.2 GHz grade and of release
1.2's spare configurations with builds of commits 6029097, bf4449e and 4567bdd
(the flows alone suffice there). `make signoff-lp` builds and signs off only
the low-power grade, with its own checks (`make lp-own-checks`), its testbench
runs with the macro gates' assertions in (`make lp-bench`) and its power report
by group (`make lp-power-groups`). `make handoff` writes the hand-off views of every
configuration to `build/handoff` with a listing, `MANIFEST.txt` (see the
integration notes), and fails if a hand-off SDC does not load on its own. Its
GDS files hold the SRAM macros (`fakeram_256x128`, `fakeram7_256x32`) as empty
cells, because the kit has no layout for them: chip assembly must merge in
their layouts, and sign-off's DRC and LVS took them as black boxes at their
LEF pins. `make model` runs the Murphi models outside CI.

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout with its
Python module, Python 3 and, for `make model`, the Debian package `rumur`. The
ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, own-check benches and bad inputs |
| `model/` | reference model, case generator, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and check scripts, by level; each configuration's setup in `flow/CONFIGURATION/setup.tcl` (the grade's `fte_shard_1g2/` and `fte_top_1g2/`, the spare base's `fte_shard_spare/`), grade reports in `grade/` |
| `eco/` | the late change as a patch and its build |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
