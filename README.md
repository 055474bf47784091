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

A derivative with two-slot SRAM macros, the configurations `fte_shard_pair`
and `fte_top_pair`, is signed off as well. Its shard keeps each bucket's four slots
in two `fakeram7_256x256` macros, two slots a word, instead of four
`fakeram_256x128`, so the engine holds 12 macros instead of 20. Its function,
outline, pins and pin order are those of the engine above.

<img src="runs/fte_top_final.png" width="160" alt="fte_top, routed: four shard placements on the spine">

The routed top, from release 1.0 (commit 6029097).

## Releases

| Release | Commit | Added | Verdict |
|---|---|---|---|
| 1.0 | 6029097 | the 1.1 GHz engine: `fte_shard`, `fte_top` and both after the late change as an ECO (`fte_shard_eco`, `fte_top_eco`) | SIGNOFF PASS under the release bars for all four, every own check passing, hand-off written and loaded, `signoff/pending` empty |
| 1.1 | bf4449e | 1.2 GHz grade, `fte_shard_1g2` and `fte_top_1g2` | SIGNOFF PASS for all six, own checks of both grades passing, hand-off written and loaded, release 1.0's netlists and routed DEF byte-identical to a build of 6029097, `signoff/pending` empty |
| 1.2 | 4567bdd | spare base `fte_shard_spare` and its metal-only late change `fte_shard_spare_eco`, with the tops `fte_top_spare` and `fte_top_spare_eco` | SIGNOFF PASS for all ten, every own check passing, hand-off written and loaded, flow outputs of releases 1.0 and 1.1 equal to builds of 6029097 and bf4449e, `signoff/pending` empty |
| 1.3 | f724647 | low-power grade `fte_shard_lp` and `fte_top_lp`, with gated SRAM clocks | SIGNOFF PASS for all twelve, power goals met (27.85 and 118.84 mW against 34.0 and 143.5), every own check passing, hand-off written and loaded, flow outputs of releases 1.0 to 1.2 equal to builds of 6029097, bf4449e and 4567bdd, `signoff/pending` empty |
| 1.4 | 2807f38 | two-slot derivative `fte_shard_pair` and `fte_top_pair`, 12 macros instead of 20; short README | SIGNOFF PASS for all fourteen, the derivative's power goals met (26.14 and 112.02 mW against 34.0 and 143.5), every own check passing, hand-off written and loaded, flow outputs of releases 1.0 to 1.3 equal to builds of 6029097, bf4449e, 4567bdd and f724647, `signoff/pending` empty |

How each release was built, in what time, and what it closed is recorded in the run record [Releases](runs/releases.rst).

## Targets and results

| Target | Specification | 1.1 GHz (release 1.0) | 1.2 GHz grade | Spare base and metal-only change | Low-power grade | Two-slot derivative | Run |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 5% OCV, setup | 909 ps (833 ps in the 1.2 GHz grade), 27 ps uncertainty | shard +101.9 ps, top +39.4 ps | shard +35.7 ps, top +32.6 ps | spare shard +116.1 ps, after the change +67.8 ps, tops +39.4 ps | shard +120.0 ps, top +39.4 ps | shard +112.1 ps, top +39.4 ps | sign-off, both levels |
| Hold at SS and FF | 8 ps uncertainty | shard +8.5 ps, top +10.9 ps (FF) | shard +9.0 ps, top +9.4 ps (FF) | spare shard +6.0 ps, after the change +5.4 ps, tops +10.9 ps (FF) | shard +4.1 ps, top +10.9 ps | shard +12.1 ps, top +10.9 ps | sign-off, both levels |
| Fabric clock, scan shift | 2.0 ns, 10 ns | met in both modes, shift setup +5.3 ns | met in both modes | met in both modes (release 1.0's top) | met in both modes (release 1.0's top) | met in both modes (release 1.0's top) | sign-off, top |
| Port budgets | requests 365/410 ps, responses 410/365 ps, AHB-Lite 1.1 ns | met, port skew 5.6 ps | met | met (release 1.0's top) | met (release 1.0's top) | met (release 1.0's top) | sign-off, top |
| Throughput | at least 1.6 operations per cycle | 1.653 | 1.653 (bench at 833 ps) | 1.653 | 1.653 | 1.653 | bench run `+test=workload`, sign-off `bench` |
| Lookup latency | at most 13 cycles | 11 on each of 112 lookups without contention, 72 of them beside a lookup of another shard on the other lane | 11 | 11 | 11 | 11 | bench run `+test=latency`, sign-off `bench` |
| Shard utilization, die area | 54%, with spare clusters 53.5 to 54.5%; die 16,590 to 16,610 um2, top 88,400 to 88,430 um2 | 54.2% in 91.1 x 182.2 um, die 16,598 um2 | 54.1%, same outline, die 16,598 um2, top 88,413 um2 | 54.4% with 168 spare cells, same outline | 54.0% (8,638.3 of 15,992.8 um2), die 16,598 and 88,413 um2 | 54.2% (8,661.8 of 15,992.8 um2) with 168 spare cells, die 16,598 and 88,413 um2 | sign-off `goals`; `make check-targets`, `make lp-check-targets`, `make pair-check-targets` |
| Cell count | about 12,000 a shard, ceiling 24,000; 16,000 at the top, ceiling 32,000 | 12,072 a shard (12,491 after the ECO), 15,413 at the top, buffers and ties aside | 12,092 a shard, 15,565 at the top (synthesized) | 12,077 a shard as synthesized (release 1.0's netlist), 168 spare cells added in layout | 12,548 a shard (synthesized), release 1.0's top | 13,272 a shard (synthesized), release 1.0's top | sign-off, `size` |
| Channel between shards | at most 12 um | 11.91 um | 11.91 um | 11.91 um (release 1.0's top) | 11.91 um (release 1.0's top) | 11.91 um (release 1.0's top) | own check, `make check-targets` |
| SLVT share | at most 25% of cells | 0% | shard 3.1%, top 2.3% | 0% | 0% | 0% | own check, `make check-targets` |
| Static IR drop per rail | 3%, shared 1% shard and 2% top | shard 0.58%, top 1.60%, sum 2.18% | VDD 0.71% + 1.74% = 2.45%, VSS 0.68% + 1.27% = 1.95% (SRAMs at 4.4 and 1.65 mW) | VDD 0.61% + 1.61% = 2.22%, VSS 0.80% + 1.17% = 1.97% | VDD 0.52% + 1.17% = 1.69%, VSS 0.46% + 0.86% = 1.32% | VDD 0.33% + 1.10% = 1.43%, VSS 0.30% + 0.80% = 1.11% (256x256 at 8.0 mW) | sign-off, both levels; own check, `make check-targets` |
| Late change | at most 3% of the shard's instances, every level signs off again | 19 added, 18 removed, 0 resized, 37 of 15,349 instances without taps and fill (0.24%, bound 460); shard setup +101.5 ps, hold +8.3 ps; flat func setup +38.7 ps, hold +9.6 ps | in the RTL of the grade | metal only, no cell added, removed, resized or moved; 46 of 15,596 instances rewired (0.29%, bound 467), 20 spare gates used, 19 gates disconnected in place, 83 nets rerouted; shard setup +67.8 ps, hold +5.4 ps; flat func setup +38.7 ps, hold +7.0 ps (FF) | in the RTL of the grade | in the RTL of the derivative | sign-off of `fte_shard_eco` (`goals`: `cells_changed`), `fte_top_eco`, `fte_shard_spare_eco` (`frozen`, `goals`) and `fte_top_spare_eco`; `make eco-count`, `make eco-spare-count`, flat timing after the ECO, `make spare-own-checks` |
| DRC and LVS | no class beyond a stock block's | clean (sampled windows) | clean (sampled windows) | clean (sampled windows) | clean (sampled windows) | clean (sampled windows) | sign-off, both levels |
| Flat timing across both levels | no negative slack | func setup +38.7 ps at SS and +257.0 ps at FF, hold +26.0 ps at SS and +9.6 ps at FF; shift met | func setup +32.6 ps at SS and +215.6 ps at FF, hold +11.0 ps at SS and +9.4 ps at FF; shift met | before the change func setup +38.7 and +265.2 ps, hold +19.0 and +7.0 ps; after it +38.7, +264.1, +18.9 and +7.0 ps; shift met | func setup +38.7 ps at SS and +259.7 ps at FF, hold +23.7 ps at SS and +8.8 ps at FF; shift met | func setup +38.7 ps at SS and +269.2 ps at FF, hold +7.7 ps at SS and +4.8 ps at FF; shift met | own check, `make check-flat-timing`, `make grade-own-checks`, `make spare-own-checks`, `make lp-check-flat-timing`, `make pair-check-flat-timing` |
| Mean clock insertion delay of the shard, SS and FF | no limit; the kept top tree was balanced to release 1.0's 211.4 and 129.9 ps | 211.4 and 129.9 ps | 183.8 and 109.4 ps | 200.7 and 120.2 ps (200.9 and 120.3 after the change) | 209.4 and 124.0 ps | 184.2 and 107.0 ps | `make handoff` (SDC headers); low-power grade and derivative `make grade-macro-estimate` |
| Macro read path; SRAM inputs with the setup time scaled by 1.52, setup at SS and hold at FF | estimate under the grade's derate (1.52/0.69) | read path +49.7 ps at 909 ps (about -26 ps if run at 833 ps); SRAM inputs +147.2 ps at 909 ps and +16.2 ps | read path +102.4 ps at 833 ps; SRAM inputs +134.3 ps at 833 ps and +17.8 ps | SRAM inputs +136.9 ps at 909 ps and +19.5 ps | SRAM inputs +149.8 ps at 909 ps and +18.3 ps | SRAM inputs +129.9 ps at 909 ps and +31.4 ps | `make grade-macro-estimate` |
| Power, sign-off `power_mw` (TT, workload activity, SRAM static figures included) | shard at most 34.0 mW and top at most 143.5 mW for the low-power grade, no goal for the others | shard 37.99 mW, top 159.40 mW (after the ECO 38.00 and 159.41) | shard 41.37 mW, top 173.19 mW | spare shard 38.14 mW, after the change 38.15 mW, tops 160.01 and 160.02 mW | shard 27.85 mW, top 118.84 mW | shard 26.14 mW, top 112.02 mW | sign-off `power` (`goals` for the low-power grade), recorded in `runs/signoff.csv` |

## Status

Releases 1.0 to 1.4 are signed off: all fourteen configurations give SIGNOFF
PASS under the release bars at commit 2807f38 with `signoff/pending` empty,
the power goals of the low-power grade and of the two-slot derivative met.
Open are the weaknesses listed in the integration notes, section
[Known weaknesses](doc/integration.rst#known-weaknesses). The figures above
come from the release run of release 1.4 (`make signoff` in a fresh clone of
commit 2807f38 with an empty build folder, on 2026-12-25) and from the run
records under `runs/`, except where a row names another run. Paths through
the SRAM macros rest on their typical-only Liberty views, and power on the
kit's SRAM views, so both are estimates.

## Use

The test command is `.ci/run`, which installs what it needs and calls
`make ci`: the sign-off command's lock, design, bench, coverage and mutant
checks and the early sign-off at both levels, the shard flow through placement
with its floorplan and scan checks and the equivalence proof, and the own
checks' bad inputs. It adds the 1.2 GHz grade's lock and bench checks at 833 ps
and placed shard, the spare base's placed shard, the low-power grade's shard
lock and bench checks, top lock and design checks, `make lp-bench` and placed
shard, and the two-slot derivative's shard lock and bench checks, top lock and
design checks, `make pair-bench`, placed shard with its floorplan check and
its own checks' bad inputs; each placed shard gets its early sign-off. It
passed in 1,002 s from a fresh clone of the release commit 2807f38 and in
889 s at commit 67c1a86, each with an empty `HOME` (lines of the latter's log
in `runs/ci.txt`).

| Target | Action |
|---|---|
| `make signoff` | every configuration from a clean checkout to GDS, then the sign-off command with its release bars (no item may be open) on the seven shards side by side at 2 threads each and on the seven tops in groups of four and three at 4 threads, then the own checks (`make own-checks`, flat timing after the ECO, `make grade-own-checks`, `make spare-own-checks`, `make lp-own-checks`, `make lp-bench`, `make lp-power-groups`, `make pair-own-checks`, `make pair-bench`, `make pair-power-groups`, `make pair-paths` and the grade's macro-path, SRAM-input and path-class reports) |
| `make signoff-spare`, `make signoff-lp`, `make signoff-pair` | the same for the four spare configurations alone, for the low-power grade or for the two-slot derivative, each with its own checks, testbench runs and power report by group |
| `make compare-release RELEASE_REFERENCE=DIR GRADE_REFERENCE=DIR SPARE_REFERENCE=DIR LP_REFERENCE=DIR` | the netlists, routed DEF and GDS of release 1.0, the 1.2 GHz grade, release 1.2's spare configurations and the low-power grade against builds of commits 6029097, bf4449e, 4567bdd and f724647 (the flows alone suffice there) |
| `make handoff` | the hand-off views of every configuration in `build/handoff` with the listing `MANIFEST.txt`, failing if a hand-off SDC does not load on its own |
| `make model` | the Murphi models, outside CI |

The sign-off command's figures are recorded in `runs/signoff.csv` by runs of
their own, because a release run only compares against the record. The
hand-off GDS files hold the SRAM macros (`fakeram_256x128`, `fakeram7_256x32`,
and `fakeram7_256x256` in the derivative) as empty cells, because the kit has no layout for them: chip assembly must
merge in their layouts, and sign-off's DRC and LVS took them as black boxes at
their LEF pins.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and check scripts, by level; each configuration's setup in `flow/CONFIGURATION/setup.tcl`, grade reports in `grade/` |
| `eco/` | the late change as a patch and its build |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, release record, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
