Low-power grade
===============

The low-power grade ``fte_shard_lp`` gates each SRAM macro's clock with the
macro's ``ce`` register, and ``fte_top_lp`` is release 1.0's top around it.
The layout runs 1 to 4 below were made on 2026-12-24 from the working tree
between commits cf9659f and 8964390, flows at 8 threads, sign-off runs at 8
threads one at a time, own checks at 4; the release run of release 1.3
(``make signoff``, ``make handoff`` and ``make compare-release`` in a fresh
clone of commit f724647 with an empty build folder) repeated them from an
empty build folder, and the figures under Sign-off, Own checks and Power by
group are its own. The power figures rest on the kit's SRAM view, which
charges 1.345 pJ on every clock edge whatever ``ce`` is, and are estimates.

Power by group
--------------

Instance power from ``power/instances.tsv`` of each sign-off run, grouped by
``make lp-power-groups``; the SRAMs' static figures (17.5 mW a shard) come on
top in ``power_mw``. All three reports are those of release 1.3's release
run; release 1.0's and the spare base's equal those of release 1.2's.

::

  group                             release_1.0         fte_shard_spare            fte_shard_lp
  macro clock gates                           -                       -           5    0.030 mW
  macros                          5   15.527 mW           5   15.530 mW           5    5.526 mW
  clock tree buffers            320    1.431 mW         326    1.569 mW         216    1.324 mW
  registers u_compare           407    0.602 mW         407    0.603 mW         407    0.601 mW
  registers u_counters          445    0.589 mW         445    0.589 mW         445    0.588 mW
  registers u_decide            232    0.348 mW         232    0.347 mW         232    0.347 mW
  registers u_accept            719    0.318 mW         719    0.315 mW         719    0.319 mW
  registers u_index             205    0.308 mW         205    0.310 mW         205    0.306 mW
  logic                       10969    0.992 mW       11042    0.987 mW       11202    0.906 mW
  total                               20.494 mW               20.643 mW               10.347 mW

(lines from ``build/lp/power_groups.txt`` of the release run, whose whole table
is in ``own_checks.txt``; smaller register groups left out).
A macro's power is now about a third of its ungated 3.1 mW. In the locked
bench's workload run with a gate held open, the meta macro of each shard
took 2,631 to 2,732 clock edges with ``ce`` high out of 7,057, so a gated
macro clocks on about 38% of the edges, against the plan's estimate of 2.8
clocks of five (56%). Nothing else was gated: the plan gives the groups and
why.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (flow, SS)
     - Hold (flow)
     - Utilization
     - Result
   * - 1
     - gate as synthesized (ICGx1) in place of the SRAM clock buffer, 2 levels above the leaf
     - +55.4 ps
     - +8.5 ps
     -
     - edge at the SRAM clock pins 286 to 290 ps at SS against their 227 ps limit, and the macro clocks about 110 ps late
   * - 2
     - gate sized to ICGx5 (LVT)
     - +83.7 ps
     - +7.5 ps
     - 54.8%
     - sign-off PASS at 28.01 mW, hold +2.6 ps; SRAM clock about 14 ps after the buffer's, 1,756 hold buffers at the tree stage against the spare base's 1,202; outside the band
   * - 3
     - gate fed 3 levels above the leaf
     - +94.0 ps
     - +6.4 ps
     - 54.50% (8,716.3 um2)
     - SRAM clocks within 6 ps of the spare base's; still above 54.5%
   * - 4
     - the platform's delay cells (HB*) free for hold repair
     - +105.6 ps
     - +5.6 ps
     - 54.0% (8,638.3 um2)
     - recorded sign-off runs below

Run 2's sign-off run showed every check passing but the record, so the runs
that followed changed only the layout's settings. Runs 1 to 3 were not kept.

Sign-off
--------

The release run, at 2 threads (shard) and 5 threads (top) a run::

  SIGNOFF PASS fte_shard_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  power_mw=27.847 setup_slack_ns=0.12003 hold_slack_ns=0.004081 die_area_um2=16598 synth_cells=12548
  SIGNOFF PASS fte_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
  power_mw=118.84 setup_slack_ns=0.03939 hold_slack_ns=0.010902 die_area_um2=88413

The ``goals`` check passes in both (power, and the top's die area), and the
``record`` check passes against the figures recorded with ``--record``
on the layouts of commit 8964390, whose runs gave::

  SIGNOFF PASS fte_shard_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fte_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's first run on run 4's shard failed ``drc`` and ``lvs`` with
``fte_shard is not drawn as in its library``: its GDS had been merged around
run 3's shard, because only the shard's targets were remade after run 4.
``make fte_top_lp`` merged it again, and the run above followed. In
``make signoff`` and ``make signoff-lp`` the merge is part of ``make lp-flows``.

The shard's worst hold at FF is an input port path (``req_hash`` into
``u_accept.in_hash``), whose budget follows the tree. The gates' enables are
timed by sign-off as clock-gating checks on the ICG cells and pass with the
rest of setup and hold.

Own checks
----------

From the release run (``make lp-own-checks``, ``make lp-bench``,
``make grade-macro-estimate``)::

  flat_timing: func slow setup wns 38.7 ps, hold wns 23.7 ps; func fast setup wns 259.7 ps, hold wns 8.8 ps; shift met
  scan_shift: PASS 4 chains of fte_shard
  scan_shift: PASS 20 chains of fte_top
  rtl, synth, final: xcheck: 612 samples of 22 control outputs and 20 macro clock pins ... xcheck: PASS
  check_floorplan: all checks pass on 6_final
  targets: pass utilization: 54.0% of the shard core (8638.3 of 15992.8 um2, without fill), band 53.5 to 54.5%
  targets: pass ir: static drop shard plus top: VDD 0.52 + 1.17 = 1.69%, VSS 0.46 + 0.86 = 1.32%, limit 3%
  targets: PASS 5 of 5
  sram_inputs: fte_shard_lp SS mean insertion delay of core_clk at the registers: 209.4 ps
  sram_inputs: fte_shard_lp FF mean insertion delay of core_clk at the registers: 124.0 ps
  sram_inputs: fte_shard_lp SS setup: worst +149.8 ps (setup time scaled by 1.52)
  sram_inputs: fte_shard_lp FF hold: worst +18.3 ps at g_slot[2].u_slot.u_macro/wd_in[127]
  make lp-bench: all eleven case files BENCH PASS, with the macro gates' assertions in

The macro-gate assertion was seen to fail: with the meta gate's enable tied
high in a copy of the grade's RTL, the workload run failed with 17,486
assertion failures and exit status 1. The four-state check's bad input (a
gate whose enable no reset reaches) fails in ``make test-own-checks``.

The flat timing at FF read +270.4 ps of setup in a run on the working build
before the recorded sign-off runs, and +259.7 ps in the release run. The
earlier run read the top's sign-off folder 15 minutes before the recorded top
run replaced it; the same path's cells show other loads and slews there, so
the top's parasitics then differed, but that folder is not kept and the cause
was not traced. The release run's shard and top parasitics equal those of the
recorded runs apart from the date line, and its figures stand. Setup at SS
and hold at both corners read the same in both.

Release run
-----------

``make signoff`` (5,445 s), ``make handoff`` (170 s) and
``make compare-release`` (24 s) in a fresh clone of commit f724647 with an
empty build folder: SIGNOFF PASS for all twelve configurations, every own
check passing, ``check-handoff: PASS`` with 68 hand-off SDC files loaded on
their own, 351 files listed in the hand-off listing, and release 1.0's 14,
the 1.2 GHz grade's 8 and release 1.2's 10 flow outputs equal to builds of
commits 6029097, bf4449e and 4567bdd (GDS apart from the dates). The grade's
hand-off views were written on the recorded layout; the listing compares
them with release 1.0's: the shard and top LEF and pin order, and the top's
netlist, SPEF and SDC, are equal, the shard's netlist, SPEF, GDS and Liberty
views are not. The 184 files of release 1.2's listing other than logs keep
their sha256.

The release run was first made at commit 40c83c8 (4,993 s, 168 s and 24 s)
with the same verdicts, figures and comparisons. CI from a fresh clone of
that commit with an empty ``HOME`` then failed at the grade top's step,
which checked the lock alone and judged nothing in a clone without the lock.
Commit f724647 adds the top's design check to that step and changes nothing
else; CI passed there in 643 s with eight jobs (``runs/ci.txt``), and the
release run was made again at that commit. The two runs gave byte-identical netlists and routed DEF for all 30 flow
outputs compared, the same sha256 for the 224 hand-off files other than logs,
and the same sign-off figures and own-check figures.
