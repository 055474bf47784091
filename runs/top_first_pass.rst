Top first pass
==============

The top was built by make from the spine RTL, with the four shard copies as
black boxes timed by the routed shard's views, through placement, clock tree,
routing and the GDS merge, with 4 threads. Figures are the flow's own except
the last row.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Notes
   * - synthesis
     - met by 9 (estimate)
     -
     -
     -
     -
     - 15,431 cells
   * - placement, early abstract, old constraints
     - -107.8
     - -494.6
     - +12.9
     - 0
     -
     - scan_out ports held to 410 ps in func mode
   * - placement
     - +64.1
     - 0
     - +13.2
     - 0
     -
     - 81% with the shards
   * - clock tree
     - +27.0
     - 0
     - +8.2
     -
     -
     - core_clk spread 211 ps, balanced to the shards' latency
   * - global route
     - +35.9
     - 0
     - +10.8
     - 0 after repair (16,265 on the first pass)
     -
     -
   * - final, extracted
     - +60.0
     - 0
     - +11.9
     - 0
     - 0
     - 19,940 cells, 280,060 um of wire
   * - sign-off, SS setup and FF hold
     - +50.1
     - 0
     - +11.8
     -
     - 0 (sampled windows)
     - IR 1.79%, 159.9 mW, skew 16 ps

Cause and fix
-------------

The first placement missed by 107.8 ps only on the scan outputs, which the
func-mode constraints held to the response budget although they carry no
function there. They now have a func-mode budget of their own with its reason,
and shift mode keeps the specification's 4.0 ns.

The earlier bound on ``core_rst_n`` (``set_max_delay 909 -from core_rst_n``)
reached every register through the scan bypass of the reset synchronizer, and
synthesis then gave up on the clock. Bounded to the synchronizer's stages alone,
and with ``core_rst_n`` no longer named a reset in synthesis, the spine meets
909 ps. Naming it had folded the bypass into the reset logic of about 500
registers.

Setup repair merged the port buffers of ``req0_valid`` and ``req1_valid`` into
logic, so port-to-buffer nets are held during repair. ``scan_mode`` was one
unbuffered net with 0.8 ns of slew, because case analysis hid it from the limit
repair, which now runs with case analysis lifted.

Weaknesses seen: the reset synchronizer's scan bypass is a ``?:`` that synthesis
maps with a consensus term that case analysis cannot cut. It passes now only
because ``core_rst_n`` is not named a reset in synthesis. DRC ran on 190 of 946
windows, as the sign-off command samples a die of this size.

Sign-off and flat timing
------------------------

The whole sign-off run of the top, recorded into ``runs/signoff.csv``, gave
SIGNOFF PASS with 29 checks (``runs/signoff_fte_top.txt``)::

    setup_slack_func_SS_ns 0.050067   hold_slack_func_FF_ns 0.011796
    clock_latency_ns 0.423            clock_skew_ns 0.0160
    port_skew_ns 0.0087               ir_drop_pct 1.79    power_mw 159.9

Flat timing across both levels (``make check-flat-timing``) linked 80,164
instances with the sign-off runs' netlists and each shard copy's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +67.9
     - +25.4
   * - func, FF
     -
     - +8.6
   * - shift, SS
     - +5,249
     - +25.4
   * - shift, FF
     -
     - +8.6

246 drivers carry no parasitics, all of them without loads. FF setup was not
judged by this check.
