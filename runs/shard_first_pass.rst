Shard first pass
================

The shard was taken from the RTL with a stash depth of 12 through synthesis,
floorplan, power grid, scan swap, placement, clock tree, routing and fill in the
92 x 184 um outline, with 8 threads. Figures are from the flow's own reports,
except the last row, which is the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2), utilization
   * - placement (ideal clocks)
     - +75.6
     - 0
     - -4.8 (not repaired)
     - 0
     -
     - 2,460, 52%
   * - clock tree and repair
     - +56.0
     - 0
     - +7.6
     -
     -
     - 2,609, 53%
   * - global route, after repair
     - +75.4
     - 0
     - +10.7
     - 0
     -
     -
   * - detailed route, extracted
     - +79.5
     - 0
     - +9.3
     - 0
     - 0
     - 2,679, 53%
   * - sign-off, SS setup and FF hold
     - +85.8
     - 0
     - +8.6
     -
     - 0 (sampled windows)
     - 2,591 cells only, 53.0%

Cause and fix
-------------

The first tree used a skew bound of 25 ps and put 2,590 hold buffers into the
shard, most of them on scan links between gated and free branches. A bound of
15 ps cut that to 895 at the tree stage, and 1,636 in all after routing. The
SRAM clock pins were taken off the tree before it was built and each SRAM got
its own buffer fed from the ungated tree two levels above the nearest leaf.
Hung on the nearest leaf, four of the five SRAMs had landed behind clock gates.
The SRAMs now clock about 160 ps before the registers, which the read path
absorbs; their hold margin is +17.9 ps.

Stacked slot macros abutted at first, and the router left two M4 spacing
markers at the upper macro's ``rd_out[0]`` pin, 48 nm above its edge. A 2 um gap
between the stacked macros cleared them.

Sign-off lines
--------------

From ``build/so_shard_full`` of the run before the reset-arming change to the
assertions::

    setup_slack_func_SS_ns 0.085841   hold_slack_func_FF_ns 0.008613
    clock_latency_ns 0.200            clock_skew_ns 0.0266
    port_skew_ns 0.0082               clock_slew_ps 23.3
    utilisation_pct 53.0              ir_drop_pct 0.41      power_mw 38.0

That run failed gatesim (RTL assertions fired from a random start before reset
had arrived), structure (``scan_mode`` is not read inside the shard) and record
(no recorded row yet). The assertions are now armed by the first reset, and
``scan_mode`` is allowed as an unread input with its reason.

Not checked here: DRC was run on 38 of 190 windows, as the sign-off command
samples a die of this size. The SRAM paths rest on a typical-only Liberty view,
so their figures are estimates.
