Jerboa-FTE integration notes
============================

Jerboa-FTE is delivered as one hardened top, ``fte_top``, which contains four
placements of the hardened shard ``fte_shard``. The chip places two engines,
one per 200G port pair. The ports, registers and pin order are specified in
:doc:`interface` (Jerboa-FTE interface), and the structure in :doc:`plan`
(Jerboa-FTE plan).

Figures below name the run that measured them. The README's table of targets
gives the measured values of the current build.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Shard (``fte_shard``)
     - Top (``fte_top``)
   * - GDS
     - frozen and after the ECO
     - assembled with the four shards, frozen and after the ECO
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - one view per corner (SS, TT and FF), from the ``func`` constraints, frozen and after the ECO
     - one view per corner (SS, TT and FF), from the ``func`` constraints
   * - Netlist
     - routed, frozen and after the ECO
     - routed, with the shard as a hard instance
   * - SPEF
     - one, frozen and after the ECO, because the kit has one set of RC rules for every corner
     - one, for flat timing with the shard's own SPEF
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - Pin order
     - west edge, spine field order
     - south and north edges, from the interface specification
   * - Budgets
     - port budgets of the shard (below)
     -

The SRAM macros have typical Liberty views only. Their paths carry a 10%
derate, and every timing or power figure that rests on them is an estimate.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Notes
   * - ``core_clk``
     - 909 ps in ``func``, 10 ns in ``shift``
     - south edge, centre; one tree for the spine and the four shards
   * - ``hclk``
     - 2.0 ns in ``func``, 10 ns in ``shift``
     - north edge; asynchronous to ``core_clk``
   * - ``core_rst_n``
     - ``core_clk``
     - asserted asynchronously, released through a two-stage synchronizer; at least 8 cycles low with the clock running
   * - ``hresetn``
     - ``hclk``
     - asserted asynchronously, released synchronously to ``hclk`` as AHB-Lite requires; at least 4 cycles low with the clock running

The two clocks must be declared asynchronous in the chip's constraints. Every
crossing between them goes through the engine's own two-stage synchronizers
and four-phase handshakes, and none needs a chip-level exception. In
``scan_mode`` the reset ports reach the registers without the synchronizers.

The top's port budgets are the specification's: request inputs arrive 365 ps
and ``reqN_ready`` is required 410 ps into the cycle, response outputs 410 ps
and ``rspN_ready`` 365 ps, and AHB-Lite 1.1 ns both ways, with a BUFx4 driver
and 10 fF load. In ``shift`` every port that has a delay gets 4.0 ns each way.
``rspN_ready`` reaches the egress register's enable through logic, so the
parser should drive it straight from a register.

The shard's own budgets, for a team that places it elsewhere, are inputs
arriving 410 ps after the edge and outputs required 455 ps before it, both
against ``core_clk``, with every boundary signal registered on both sides.

After reset
-----------

After ``core_rst_n`` rises, the core fetches the configuration from the
``hclk`` side and each shard clears its 256 buckets, its stash and its mover
buffer, which takes 256 cycles. The parser must wait for ``reqN_ready``, which
rises only when all four shards are ready, and the table is empty then.
Operations in flight at a core reset are discarded without a response.

``hresetn`` alone leaves the table and the core's configuration as they are and
sends the reset value of CONFIG (start level 4, mover enabled, LOAD 2) to the
core. Software that uses other settings writes CONFIG after every ``hresetn``.
The start level takes effect only at the next post-reset clear, so a new start
level needs a core reset after the CONFIG write. ``STATUS.CORE_READY`` shows
when the core is ready, and a COUNTER_DATA read while it is low ends with an
ERROR response.

Scan
----

The engine has 20 scan chains, all stitched after placement.

.. list-table::
   :header-rows: 1

   * - Top bits
     - Chains
     - Clock
   * - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - the four chains of shard s, in order
     - ``core_clk``
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - spine core chains
     - ``core_clk``
   * - ``scan_in[19]``, ``scan_out[19]``
     - spine chain
     - ``hclk``

No chain mixes clocks. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and
both clocks run at 10 ns. The first stages of the reset synchronizers are not
scanned.

Power
-----

The top routes signals on M1 to M7. Its M8 and M9 power mesh must be fed at
bump points on M9, 50 um apart for each rail, and reaches each shard's M6 power
pins through M7 vias. The static IR-drop budget of 3% per rail is split into
1% inside the shard and 2% from the bumps to the shard pins, because the drops
add. The macros alone draw 17.5 mW a shard (estimates from typical views). The
shard's own sign-off run measured 37.99 mW a shard under the sustained
workload, SRAMs, cells and clock tree together, and the top's IR-drop check
loads each placement with it. The shard read 0.58% of drop and the top 1.60%
(sign-off runs of the rebuild at commit 67f0c4d).

Open items
----------

The signed-off build uses a shard outline of 91.1 x 182.2 um and a die of
212.22 x 416.61 um, at 54.2% shard utilization. Every level and the ECO build give SIGNOFF PASS.
``signoff/pending`` is empty.
