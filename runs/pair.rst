Two-slot derivative
===================

``fte_shard_pair`` keeps each bucket's four slots in two ``fakeram7_256x256``
macros and ``fte_top_pair`` is release 1.0's top around it. The runs below
were made on 2026-12-25 in the working tree between commits 7634a4f and
1ab71fe, flows at 8 threads, the experiments in build folders of their own
and the final layout in the main one, sign-off runs at 8 threads, own checks
at 4. The figures of the final layout are those of the recorded sign-off
runs (``--record``) of the layout that commit 1ab71fe builds. Power and IR
figures rest on the kit's SRAM views and are estimates.

.. image:: fte_shard_pair_final.png
   :width: 320
   :alt: the routed derivative, pair macros green, macro clock gates red, spare clusters blue

The routed derivative (``make pair-picture``): the pair column in green on
the east edge, the three macro clock gates in red beside the macros' clock
pins, the 14 spare clusters in blue, the meta macro at mid-height west of the
datapath region.

Floorplan
---------

The plan's first floorplan was built as written: pair column flush east,
datapath region 18 um, meta macro MY at mid-height, macro gates three levels
above their leaf (the low-power grade's setting), the spare sites on a grid
of three columns of four with one more site beside each pair macro's
write-data pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup (SS)
     - Routed setup / hold (flow)
     - Over capacity at placement
     - Utilization
   * - 0
     - the plan's first floorplan
     - +58.5 ps
     - +111.7 / +10.4 ps
     - 9 gcell edges, one track each
     - 54.52%
   * - 1
     - macro gates four levels above the leaf
     - +58.5 ps
     - +116.8 / +11.4 ps
     - 9 edges
     - 54.49%
   * - 2
     - and chains stitched by clock branch
     - +61.5 ps
     - +63.3 / +11.7 ps
     - 4 edges
     - 54.08%
   * - 3
     - chains by clock branch alone (gates three levels up)
     - not read
     - +37.6 / +12.9 ps
     - not read
     - 54.10%
   * - 4
     - run 2 with the spare grid of two columns of seven (final)
     - +79.9 ps
     - +103.7 / +12.3 ps
     - 9 edges
     - 54.16%

The low-power grade read 21 gcell edges over capacity at placement. The
derivative's edges lie in the datapath region around the 2 um gap between the
pair macros (x 51 to 54 um, y 87 to 100 um) and at the meta macro's pin face,
each one track over with free tracks, and every run routed to zero
violations. The region keeps 18 um. Run 3 shows that the two clock changes
are independent: without the gates a level higher it kept 37 write-data hold
buffers and lost 26 ps of setup. Run 4 replaced the spare grid because run 2's
left a counter register 35.7 um from a spare of one kind (``spare_reach``).

Hold cells by what they drive, on the routed shard:

.. list-table::
   :header-rows: 1

   * - Run
     - Scan inputs
     - Data inputs
     - Macro inputs
     - In chains
     - Area
   * - low-power grade
     - 1,167
     - 184
     - 251
     - 286
     - 118.0 um2
   * - 0
     - 618
     - 158
     - 125 (108 on pair 1's write data)
     - 182
     - 67.4 um2
   * - 1
     - 581
     - 157
     - 1
     - 408
     - 69.9 um2
   * - 4 (final)
     - 56
     - 160
     - 1
     - 138
     - 23.2 um2

Of run 0's scan-input hold cells, 477 followed a stash flop whose next flop in
the chain sat on another stash entry's gated clock. The area by group of every
run is in the plan, section Two-slot derivative.

Pair write path
---------------

``make pair-paths`` on the final layout and on the low-power grade's (flow
extraction, SS setup and FF hold)::

  pair_paths fte_shard_lp: slot hits in COMPARE               setup SS   193.6 ps
  pair_paths fte_shard_lp: new slot word in DECIDE            setup SS   466.8 ps
  pair_paths fte_shard_lp: slot write data at the macros      hold FF    18.3 ps
  pair_paths fte_shard_lp: worst of the shard                 setup SS   105.6 ps
  pair_paths fte_shard_pair: write target in COMPARE            setup SS   224.0 ps  g_pair[1].u_pair.u_macro/rd_out[155] -> u_compare.s3_target[3]
  pair_paths fte_shard_pair: partner half in COMPARE            setup SS   142.3 ps  u_compare.s2_key[5] -> u_compare.s3_partner[11]
  pair_paths fte_shard_pair: partner half in DECIDE             hold FF    20.0 ps  u_compare.s3_partner[78] -> u_decide.partner_word[78]
  pair_paths fte_shard_pair: slot write data at the macros      setup SS   155.9 ps  u_decide.buffer_slot[3] -> g_pair[1].u_pair.u_macro/wd_in[179]
  pair_paths fte_shard_pair: slot write data at the macros      hold FF    32.7 ps  u_buffer.g_slot[2].word[81] -> g_pair[1].u_pair.u_macro/wd_in[81]
  pair_paths fte_shard_pair: slot hits in COMPARE               setup SS   203.7 ps
  pair_paths fte_shard_pair: worst of the shard                 setup SS   103.7 ps

The UPDATE's partner select is the derivative's longest compare-stage path,
49 ps shorter in slack than the slot hits, and 38 ps above the shard's worst
path.

Verification of the pair write
------------------------------

``make pair-bench`` runs the locked testbench on the derivative's RTL with
every case file and ``pair``: 12 runs, all BENCH PASS. Hand mutants of the
pair write path, each a copy of the patched source, every case file run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure in ``pair``
     - Other runs failing
   * - partner chosen by key hits (the case P1 fails)
     - op 2, P1's DELETE of A misses
     - all but ``counters``
   * - partner half swapped with the target's own
     - op 2
     - all but ``counters``
   * - partner registered once, in COMPARE only
     - op 4, LOOKUP of B misses
     - all but ``counters``
   * - partner taken from the read port on the DECIDE edge
     - op 1,429, partner lookup after lookups of another bucket
     - all but ``counters``
   * - mover pass word from the new slot word instead of the buffer
     - op 3,033, split section
     - ``workload``, ``split``, ``config``, ``mover``
   * - the same, high half only
     - op 3,059
     - ``workload``, ``split``, ``config``, ``mover``
   * - pair ``ce`` from the even slot only
     - op 2
     - all but ``counters``
   * - pair ``ce`` from the odd slot only
     - op 1
     - all eleven
   * - partner from the other pair (slot ``t XOR 2``)
     - op 2
     - all but ``counters``

A first version of the case file missed the fourth mutant outside its split
section, because its "other bucket" was often the same bucket; the generator
now asserts that the buckets differ. The sign-off command's mutants of
``fte_shard_pair`` leave one survivor, the READ kind's valid term in the
compare stage that every release lists, and none in the pair write path.

Sign-off
--------

Recorded runs, ``signoff run signoff/fte_shard_pair.toml --record`` and the
same for ``fte_top_pair``::

  figures: ... synth_cells=13272 die_area_um2=16598 ... power_mw=26.144 period_ns=0.909 setup_slack_ns=0.11212 hold_slack_ns=0.012131 ...
  SIGNOFF PASS fte_shard_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  drop/VDD  0.33157 % (at most 1), 2.32 mV at u_decide.partner_word[115]
  drop/VSS  0.30486 % (at most 1), 2.13 mV at clkbuf_leaf_21_core_clk

Before the recording, a ``--release`` run of run 2's layout passed every
check but ``record``, which failed because ``runs/signoff.csv`` had no row
for the derivative.

The release run of release 1.4 (``make signoff`` in a fresh clone of commit
2807f38, shards at 2 threads, tops at 4) gave SIGNOFF PASS for both, its
``record`` check passing against these rows, with the same figure lines
(``signoff_fte_shard_pair.txt``, ``signoff_fte_top_pair.txt``), and drew the
routed picture above again byte for byte.

Power by group
--------------

Instance power of the sign-off runs' reports (``make pair-power-groups``),
without the macros' static figures, which ``power_mw`` adds::

  group                             fte_shard_lp          fte_shard_pair
  macro clock gates               5    0.030 mW           3    0.019 mW
  macros                          5    5.526 mW           3    3.528 mW
  clock tree buffers            216    1.324 mW         168    1.309 mW
  registers u_compare           407    0.601 mW         539    0.782 mW
  registers u_decide            232    0.347 mW         360    0.557 mW
  logic                       11202    0.906 mW       10234    0.850 mW
  total                               10.347 mW                8.644 mW

(lines of ``build/pair/power_groups.txt``, smaller groups left out; the low-power
grade's report is that of a ``--release`` run on the same working tree, which
gave its recorded figures, 27.847 mW.)

The kit's view charges each macro clock edge alike for both sizes, so the
macro figure falls with the macro count; a real 256x256 access draws more
than a 256x128's, and the saving is not claimed.

Not run or not checked
----------------------

A datapath region wider than 18 um was not tried, since 18 um routed clean
and the plan allows no narrower one. The top's tree stays as built, balanced
to release 1.0's shard insertion delay, which the derivative undercuts by
27 ps at SS and 23 ps at FF; only flat timing judges the crossings.
