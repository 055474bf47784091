Late change as an ECO
=====================

Deletes of the splitting bucket now search and clear the mover buffer. The
patch (``eco/delete_buffer.patch``) changes three lines of the shard's index
unit: a DELETE of bucket P while the buffer is live is sent to the buffer like
the other operations, and the existing decide logic takes its status and value
from the buffer and clears the entry. The model, the generator and the split
cases get the late change's outcomes in the same patch.

Resynthesis restructured too much to match gates by shape (1,438 endpoints
looked different against 7 real changes), so the changed registers were found
by simulating the frozen layout netlist and the new synthesis on 131,072 random
patterns, and their cones were rebuilt on the layout's nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen shard
     - ECO shard
   * - changed registers
     -
     - 7 (``s1_use_buffer``, ``reserve[2]``, ``mem_ce[4:0]``)
   * - cells added, removed, resized, moved
     -
     - 19, 18, 0, 0 (37 in all, 0.25% of 15,056 instances)
   * - nets rerouted
     -
     - 98
   * - setup at SS (sign-off)
     - +85.8 ps
     - +84.4 ps
   * - hold at FF (sign-off)
     - +8.6 ps
     - +8.6 ps
   * - router DRC
     - 0
     - 0

The ECO netlist is proved equal to the patched RTL. As a control the frozen
netlist against the patched RTL is not equal, and the late change's split cases
on the frozen RTL end in BENCH FAIL with 40 errors. ``signoff run
signoff/fte_shard_eco.toml`` gave SIGNOFF PASS with its [frozen] table (ports,
pins, pin order, outline, placement and clock tree kept) and the 3% goal. The
Murphi models were not rerun on the patched RTL; their late-change mode passes.

Top and flat timing after the ECO
---------------------------------

The top's layout is kept as it is (its DEF is a byte copy of the frozen top's)
and its GDS is merged again around the ECO shard. The first whole sign-off run
of ``fte_top_eco`` passed 29 checks and failed only ``frozen``, because a
[frozen] table whose start is a byte copy of the final layout is refused
("frozen.start is the final layout itself"). The table was taken out of the
top's ECO configuration, with the reason written there, and the copy is
compared by make instead. It was later put back with the frozen top's netlist
as its start, keeping ports, netlist, clock tree and logic, and
``signoff run signoff/fte_top_eco.toml --only frozen`` passed its four items
on the release build of commit d560632. In the release run at commit 9869a2a
the whole configuration passed with the table (31 checks). Pins, outline and
placement of the top rest on the byte comparison of the DEF.

Flat timing across both levels with the ECO shard's netlist and parasitics in
all four placements:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +67.1
     - +24.7
   * - func, FF
     -
     - +8.6
   * - shift, SS
     - +5,248
     - +24.7
   * - shift, FF
     -
     - +8.6

On the 91.1 x 182.2 um outline
------------------------------

The ECO was carried again onto the shard rebuilt on the chosen outline, by the
same script and with the same [frozen] table, in the release run (``make
signoff`` at commit d560632). The changed registers and the gates removed are
the same, because synthesis did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen shard
     - ECO shard
   * - cells added, removed, resized
     -
     - 19, 18, 0 (37 in all, 0.24% of 15,349 instances, taps and fill aside)
   * - nets routed by the ECO
     -
     - 78
   * - setup at SS (sign-off)
     - +101.9 ps
     - +101.5 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +8.3 ps
   * - flat timing, func setup at SS and FF
     - +38.7 ps, +257.0 ps
     - +38.7 ps, +256.9 ps
   * - flat timing, hold at FF
     - +9.6 ps
     - +9.6 ps

Bound on the late change
------------------------

The specification bounds the instances that a late change touches in total at
3% of the shard. The ECO configuration therefore holds one goal,
``cells_changed = cells_added + cells_removed + cells_resized``, at most 460.
Earlier it held three separate goals of 451 each, which together would have
allowed about 9% of the shard.

The count is the frozen shard's routed DEF, taps and fill aside and the five
SRAM macros counted, as ``eco/instance_count.py`` prints it from
``build/fte_shard/6_final.def`` (``make eco-count``, which also fails when the
configuration's goal differs from the derived bound; its bad input, a goal of
460 against a four-instance layout, fails in ``make test-own-checks``):

.. code-block:: text

   components 245281: taps 2976, fill 226956, macros 5, standard cells 15344
   instances, taps and fill aside: 15349
   3% of them, rounded down: 460

The late change adds 19 instances and removes 18, and resizes none, so it
changes 37, 0.24% of 15,349. In the release run, ``make signoff`` at commit
eeab5c9 from an empty build folder, ``make eco-count`` printed the lines above
and the goals of ``fte_shard_eco`` read ``cells_changed: 37 (at most 460)``
and the die area 16,598 um2 (16,590 to 16,610), with SIGNOFF PASS.
