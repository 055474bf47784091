Spare-cell base and the late change as a metal-only ECO
=======================================================

The spare-cell base ``fte_shard_spare`` is release 1.0's shard with 14 spare
clusters (168 cells) placed and fixed in the scan stage, and
``fte_shard_spare_eco`` makes release 1.0's late change on its routed
database by rewiring spares, metal and vias only. Flow figures below are the
flow's own timing at SS (setup) and over SS and FF (hold) on the extracted
layout; the runs were made at 8 threads (the ECO at 4) from the working tree
before the release commit on 2026-12-24. Sign-off figures are those of the
release run.

Changed cones
-------------

Comparing the base's routed netlist with the patched RTL's synthesis on
131,072 random patterns finds the seven registers of release 1.0's change
(``u_index.mem_ce[4:0]``, ``u_index.reserve[2]``, ``u_index.s1_use_buffer``),
and rebuilds their cones on the base's nets with the same 19 gates as in
release 1.0: eight AO221, four AO32, one OR5, one AND2, two OR2, two AND3 and
an inverter.

First attempts
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO setup (flow)
     - Cause read from the paths
   * - 1
     - 13 clusters of RVT gates, 26 to 35 um apart; each gate took the
       nearest free spare of its own kind in the change's order
     - -252.7 ps
     - The ``mem_ce`` cone ran through four x1 spares 20 to 38 um apart, with
       slews of 85 to 160 ps, because the first gates took the nearest AND-OR
       spares and the rest went to far clusters.
   * - 2
     - LVT gates, three clusters over the index registers, spares given to
       gates pair by pair, nearest pair first
     - -126.2 ps
     - An AND2 went to a cluster 26 um away, since the clusters near the index
       had one AO22 and one AO32 each, and the long spare inputs loaded the
       existing late nets (``remap1380``, 14 fF, 175 ps slew), which failed
       unchanged endpoints in ``u_accept`` and ``u_mover`` too.
   * - 3
     - five clusters over the index registers (14 in all); an AND2, OR2 or
       AND3 may take any spare that realizes it, a stand-in 4 um nearer than
       the change's own kind
     - +3.5 ps
     - The ``mem_ce`` cone still took four levels after ``net760`` arrived at
       857 ps.
   * - 4
     - an AND of an OR of the change with other loads becomes one OA211
     - +56.6 ps
     - closed

Utilization of the base
-----------------------

The targets check holds the spare base to 53.5 to 54.5% (release 1.0 reads
54.2%). The first bases read 54.6 to 54.9%. The spares add 21.4 um2 (0.13
points), but hold repair took 2,422 to 2,994 buffers against release 1.0's
1,827. As sinks of their own, the 14 spare flip-flops changed the tree's
clustering (7 levels and 302 buffers, against 9 and 315), and the clock stage
then found 762 hold violations to release 1.0's 468. A tighter hold target on
global routes (14 ps, as in the 1.2 GHz grade) mended the base's hold (2.5 to
10.4 ps) but raised utilization to 54.9%.

The spare flip-flops now leave the clock net while the tree is built and join
the nearest leaf net afterwards. The tree then has 8 levels and 321 buffers,
hold repair inserts 1,966 buffers (release 1.0: 1,827), and the base reads 54.4%
with release 1.0's hold target.

.. list-table::
   :header-rows: 1

   * - Base
     - Setup (flow)
     - Hold (flow)
     - Hold buffers
     - Utilization
   * - spare flip-flops in the tree, hold target 8 ps
     - +106.5
     - +2.5
     - 2,422
     - 54.6%
   * - the same, hold target 10 ps
     - +106.8
     - +9.5
     - 2,583
     - 54.7%
   * - the same, hold target 14 ps
     - +107.5
     - +10.4
     - 2,994
     - 54.9%
   * - spare flip-flops on a leaf after the tree, hold target 8 ps
     - +107.2
     - +7.3
     - 1,966
     - 54.4%

Result
------

The change takes 20 spare gates from six clusters: ten AO221, four AO32, three
AO22, two OA211 and an inverter, standing 2 to 8 um from their pins' mean for
eleven of them, 12 to 16 um for six and 24 to 32 um for three, within the
cluster reach of 35 um. It disconnects 19 gates in place (release 1.0's 18 and
an inverter that the base's netlist holds beside them) and reroutes 83 nets.
``make eco-spare-count`` counts 46 instances with a changed pin connection,
0.29% of the base's 15,596 against the bound of 467.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's ECO
     - Metal-only change
   * - cells added, removed, resized, moved
     - 19, 18, 0, 0
     - 0, 0, 0, 0
   * - spare gates used, gates disconnected
     -
     - 20, 19
   * - nets rerouted
     - 98
     - 83
   * - setup of the changed registers at SS (flow, before and after)
     - 133 to 198 ps, then 88 to 180 ps
     - 142 to 206 ps, then 62 to 185 ps
   * - shard setup and hold (sign-off, release 1.2)
     - +101.5 ps, +8.3 ps
     - +67.8 ps, +5.4 ps
   * - flat timing, func setup at SS and hold at FF (release 1.2)
     - +38.7 ps, +9.6 ps
     - +38.7 ps, +7.0 ps

Both shards and both tops signed off in the release run of commit 4567bdd. The
``[frozen]`` table of ``fte_shard_spare_eco`` passed its seven items with no
exception, the goal ``cells_changed`` read 0, and the netlist was proved equal
to the patched RTL by the sign-off command and by the project's own proof
(``make spare-eco-equiv``). The spare flip-flops are not used by this change,
so no change through a spare flip-flop has been made or timed.
