Top rebuilt against the routed tile of tile_route_3
===================================================

The top was rebuilt from synthesis with the frozen RTL, against the views of
``tile_route_3``, with the clock structure of ``runs/lane_cts_trial.rst``
(tile trunk centred on the tile row, two buffers for each memory), rows
that stop one row short of the tiles, and the scan setup exceptions of the
functional mode. On 8 threads it took 99 minutes, 50 of them in detailed
routing, which converged from 5,909 violations to none in five passes.

``signoff run signoff/ffe_lane.toml --record`` passed 24 checks, DRC, LVS,
IR drop, routing, macros, crossings, equivalence, gate-level simulation,
power, the bench, coverage and mutants among them. It failed three checks
on pending rows that no longer had a miss under them (IR drop, shorts,
record) or that lacked one (port skew at TT and FF); the rows were brought
up to date and the run was repeated without ``--record``. The repeat ended
``SIGNOFF OPEN`` with 26 checks passed, the record check among them, and
slack, clocks, electrical and levels open on their pending rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_1
     - lane_route_2
   * - top's own placed cells
     - 15,183
     - 13,794
   * - hold buffers after the tree
     - 3,738
     - 2,410
   * - shorts, DRC
     - 8, 0
     - 0, 0
   * - VSS drop (limit 2.3%)
     - 37.7%
     - 1.22%
   * - setup slack (SS)
     - -22.2 ps, 5 endpoints
     - -63.3 ps, 5 endpoints (clock-gate enables)
   * - hold slack (FF)
     - -30.2 ps, 10 endpoints
     - -10.6 ps, 50 endpoints
   * - data slew (limit 0.32 ns)
     - 0.57 ns, up to 93 pins
     - 0.546 ns, up to 71 pins
   * - clock slew at TT (limit 60 ps)
     - 364 ps, 127 pins
     - 182 ps, 122 pins
   * - port skew at SS (limit 50 ps)
     - 50.4 ps, 1 register
     - 80.5 ps, 17 registers
   * - tile registers' mean arrival against the top's (flat, SS)
     - -9 ps, tiles from 357 to 559 ps
     - -60 ps, tiles from 430 to 445 ps

::

   fail setup/func/SS: -0.063276 ns (at least 0), u_reset.u_compute_sync.sync_out$_DFF_P_/QN to u_engine.u_correlate_gate.u_icg/ENA; 5 of 6397 endpoints miss, by 0.08807 ns in all
   fail hold/func/FF: -0.010612 ns (at least 0), u_engine.token_pass[0]$_SDFF_PN0_/QN to u_engine.window_pass[0]$_SDFF_PN0_/D; 50 of 6409 endpoints miss, by 0.181 ns in all
   fail slew/func/SS: 71 pins over; worst u_engine.upd_dir[19]$_SDFF_PN0_/D 0.5463 ns (at most 0.32)
   fail slew/func/TT: 182.24 ps (at most 60), u_engine.upd_valid$_SDFF_PN0_/CLK; 122 of 2540 pins over
   fail port_skew/func/SS/clk: 0.080515 ns (at most 0.05), u_engine.upd_dir[63]$_SDFF_PN0_/CLK at 0.5762, mean 0.4957; 17 of 292 port registers over

The rails, the memories' clocks and the trunk's balance are fixed. The
misses that remain have three causes:

- The tree builder treats the clock gates as macros and balances them
  against the ungated registers, which wait behind 11 delay buffers
  (``delaybuf_41_clk`` to ``delaybuf_51_clk``, 250 ps). A gate at the root
  of a large gated tree is therefore clocked early, and the reset term of
  its enable, launched late, misses setup. The same reset, fanned out into
  each tile's clock gates, misses by 176 ps in flat timing.
- The beat registers, the beat valid register and their nets run along the
  whole tile row. Their leaf nets are long (clock slew and port skew) and
  the direction nets to the per-tile registers kept slews of up to 0.55 ns
  after routing. ``flow/common/clock_leaves.tcl`` takes part in the next
  run for the clock side, and the data side needs a repair on the routed
  database.
- The trunk reaches the tiles 60 ps ahead of the top's registers at SS in
  flat timing, although the placed trial gave 18 ps behind. The next run
  puts two delay buffers ahead of the trunk (``TILE_TRUNK_DELAY = 2``,
  about 31 ps each).

The top's figures rest on the memory's typical-only timing view and are
estimates.
