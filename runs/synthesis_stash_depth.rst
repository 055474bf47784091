First synthesis and the stash depth
===================================

The shard was synthesized at the SS corner with LVT and RVT cells, the SRAM
Liberty views last, and the 909 ps clock, at four stash depths. The cell count
grows by about 240 cells an entry.

.. list-table::
   :header-rows: 1

   * - STASH_DEPTH
     - Cells
     - Registers
     - Estimated slack at 909 ps
   * - 4
     - 9,829
     - 3,108
     - +12 ps
   * - 8
     - 10,833
     - 3,569
     - +15 ps
   * - 12
     - 11,699
     - 4,029
     - +8 ps

The plan's estimate of 24,000 cells a shard is out of reach at any allowed
depth, so the depth was set to 12, the nearest to it. No logic was added to
reach the estimate. The spine synthesized to about 15,500 cells against an
estimate of 16,000, so the engine holds about 62,000 cells before scan, clock
tree and repair, against the requirements' 110,000. The planned sizes in the
locked limits (48,000 for the shard and 32,000 for the top) were then twice the
requirements' estimates and were listed as pending. At RTL freeze the planned
shard size was corrected to about 12,000 cells from this synthesis, and the
locked shard count became 24,000, twice that, as a ceiling; the pending row
was removed.

The slack figures are the synthesis tool's own estimate with its wire model and
were not used to judge timing. Placement judged it.
