DRC on further windows
======================

The sign-off command runs the kit's deck on a fifth of a die's 10 um windows
(38 of 190 for the shard, 185 of 924 for the top), drawn at random. To look at
more of the final layouts, the ``drc`` check alone was run again with other
draws (``--seed``) on the databases of the release run (``make signoff`` at
commit d560632), four times on the shard and twice on the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Result
     - Stock markers, not judged
   * - shard
     - default (release run)
     - 38 of 190
     - pass
     - as in ``runs/signoff_fte_shard.txt``
   * - shard
     - 2, 3, 4, 5
     - 38 of 190 each
     - pass
     - 16,280, 15,275, 15,396 and 14,747 in 9 to 11 rules
   * - top
     - default (release run)
     - 185 of 924
     - pass
     - as in ``runs/signoff_fte_top.txt``
   * - top
     - 2, 3
     - 185 of 924 each
     - pass
     - 137,472 and 136,373 in 16 rules

Every draw passed. The draws can overlap, and how many distinct windows they
cover together was not counted, so parts of both dies are still unchecked by
the deck. The ECO shard and the top around it were not drawn again.
