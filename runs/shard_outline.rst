Shard outline for 54% utilization
=================================

Utilization counts standard cells (clock tree and repair buffers included),
taps and macros over the core, as ``report_design_area`` gives it, on the routed
shard without fill. The first full pass in the 92 x 184 um outline read 8,648 um2
over a core of 16,318 um2, or 53.0% (sign-off figure ``utilisation_pct``
52.996).

For 54% the core must be 8,648 / 0.54 = 16,015 um2. The core lies 1.08 um inside
the die on every side, so a die of W x 2W gives (W - 2.16)(2W - 2.16) = 16,015,
or W = 91.1 um and H = 182.2 um. Both columns of slot macros (2 x 84 um plus the
2 um gap) and the 267 pins still fit.

A trial of the whole shard flow at 91.1 x 182.2 um, with 4 threads and in a
build folder of its own, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC
     - Utilization
   * - placement
     - +74.6
     - 0
     - -5.1 (not repaired)
     -
     -
   * - clock tree and repair
     - +51.5
     - 0
     - +8.0
     -
     -
   * - detailed route, extracted
     - +96.3
     - 0
     - +10.1
     - 0
     - 8,672 um2, 54.2%

Rebuild and sign-off
--------------------

Every level was then rebuilt on 91.1 x 182.2 um by ``make signoff`` from an
empty build folder at commit 67f0c4d, with 8 threads. The shard's stages gave
the same figures as the trial, and the top's floorplan stage placed the four
shards in a die of 212.22 x 416.61 um::

  floorplan: shard 91.1 x 182.2 um, die 212.22 x 416.61 um
  floorplan: channel between u_shard0 and u_shard1 11.912 um
  floorplan: spine 27.860 um between the shards
  targets: pass utilization: 54.2% of the shard core (8672.5 of 15992.8 um2, without fill), target 54%, band 53.5 to 54.5%

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole runs)
     - 92 x 184 um
     - 91.1 x 182.2 um
   * - shard utilization
     - 53.0%
     - 54.2%
   * - shard setup, hold (ps)
     - +85.8, +8.6
     - +101.9, +8.5
   * - shard static drop
     - 0.41%
     - 0.58%
   * - top die (um)
     - 214.0 x 420.1
     - 212.22 x 416.61
   * - top setup, hold (ps)
     - +50.1, +11.8
     - +39.4, +10.9
   * - top static drop
     - 1.79%
     - 1.60%
   * - flat timing, func setup at SS, hold at FF (ps)
     - +67.9, +8.6
     - +38.7, +9.6

Every configuration gave SIGNOFF PASS (``fte_shard``, ``fte_shard_eco``,
``fte_top``, ``fte_top_eco``), and every own check passed, the floorplan and
scan check on the routed shard among them. The top lost 11
ps of setup. Its worst path is now the carry of a 32-bit spine event counter
(``u_spine_counters.counts[64]`` to ``counts[95]``, +39.4 ps), where the first
pass's was the request lane's valid into its clock gate (+50.1 ps, now +67.8
ps). The spine keeps its width (27.86 um against 27.84 um) but is 3.5 um
shorter, and the counters were placed differently; no path was changed to
recover the 11 ps. The shard's drop rises with its
denser cells and stays under its 1% share. The
utilization item is closed.
