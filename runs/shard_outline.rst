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

The trial was not signed off, and the top was not rebuilt on it. The signed-off
build of every level still uses 92 x 184 um, so the outline of 91.1 x 182.2 um is
the one chosen for RTL freeze, and the rebuild of both levels and the ECO on it
is the next work. Until then the utilization target stands as pending with the
figure 53.0%.
