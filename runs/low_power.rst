Low-power grade
===============

The low-power grade ``fte_shard_lp`` gates each SRAM macro's clock with the
macro's ``ce`` register, and ``fte_top_lp`` is release 1.0's top around it.
The runs below were made on 2026-12-24 from the working tree between commits
cf9659f and the commit that adds this record, flows at 8 threads, sign-off
runs at 8 threads one at a time, own checks at 4. The power figures rest on
the kit's SRAM view, which charges 1.345 pJ on every clock edge whatever
``ce`` is, and are estimates.

Power by group
--------------

Instance power from ``power/instances.tsv`` of each sign-off run, grouped by
``make lp-power-groups``; the SRAMs' static figures (17.5 mW a shard) come on
top in ``power_mw``. Release 1.0's and the spare base's reports are those of
release 1.2's release run; the grade's is its recorded run.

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

(lines from ``build/lp/power_groups.txt``; smaller register groups left out).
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

::

  SIGNOFF PASS fte_shard_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  power_mw=27.847 setup_slack_ns=0.12003 hold_slack_ns=0.004081 die_area_um2=16598 synth_cells=12548
  SIGNOFF PASS fte_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
  power_mw=118.84 setup_slack_ns=0.03939 hold_slack_ns=0.010902 die_area_um2=88413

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

::

  flat_timing: func slow setup wns 38.7 ps, hold wns 23.7 ps; func fast setup wns 270.4 ps, hold wns 8.8 ps; shift met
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

Not run
-------

The release run over all twelve configurations (``make signoff``,
``make handoff``, ``make compare-release``) was not made, so the grade is not
released. The grade's hand-off views were written once by
``make handoff-spare`` on the layout of run 3, not on the recorded layout, and
no listing of them is kept. ``make compare-release`` was run on the working
build after the last change to release 1.0's clock stage script and setup
(the gate's master as a setting, empty there), against builds of commits
6029097, bf4449e and 4567bdd, and gave release 1.0's 14, the 1.2 GHz grade's 8
and release 1.2's 10 flow outputs equal (GDS apart from the dates). CI was not run here with
the grade's steps.
