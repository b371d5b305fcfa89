Tile of the revised RTL, synthesis to sign-off
==============================================

Run ``tile_route_4``: the tile of the RTL frozen at ``4b624df``, built by
``make tile-views NUM_CORES=10`` from synthesis with the flow of ``7a07454``
(clock gates moved to their loads before the tree, leaf buffers after it,
views timed with the extracted wires), then ``signoff run
signoff/ffe_tile.toml -j 4 --record`` at ``937d07d`` (only the pending
list and the top's flow differ from the build commit). Synthesis to the
views took 65 minutes, detailed routing most of it.

ECO stage (``flow/ffe_tile/eco.tcl``) on the routed database::

   eco before slow: setup 23.3 ps, hold 14.6 ps
   eco before fast: setup 139.6 ps, hold 5.8 ps
   eco before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: nothing fails, the routed database is kept as it is

Sign-off::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  equiv        5 of 5 items passed, 207 s
   PASS  crossings    2 of 2 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 439 s
   PASS  slack        30 of 30 items passed, 439 s
   PASS  corners      11 of 11 items passed, 440 s
   PASS  routing      6 of 6 items passed, 759 s
   PASS  rtl          5 of 5 items passed, 896 s
   PASS  bench        14 of 14 items passed, 918 s
   PASS  exceptions   3 of 3 items passed, 980 s
   PASS  constrained  19 of 19 items passed, 981 s
   PASS  clocks       10 of 10 items passed, 981 s
   PASS  sdc          20 of 20 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 985 s
   PASS  power        3 of 3 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  gatesim      22 of 22 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 1987 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures recorded in ``runs/signoff.csv``::

   figures: bench_symbols_per_cycle=32 bench_traffic_from_ns=282 
   bench_traffic_to_ns=38681 bench_latency_cycles=8 
   bench_adapt_round_cycles=1536 bench_idle_from_ns=6453 
   bench_idle_to_ns=9637 bench_partial_from_ns=14313 
   bench_partial_to_ns=18851 synth_cells=23571 die_area_um2=5445.9 
   core_area_um2=5345.1 cell_area_um2=3231.5 wire_length_um=1.1536e+05 
   power_mw=10.294 period_ns=1 setup_slack_ns=0.021962 
   hold_slack_ns=0.006166 timed_endpoints=7580 exceptions=2 
   excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_3 (RTL of 31aef09)
     - tile_route_4 (RTL of 4b624df)
   * - verdict
     - SIGNOFF OPEN (clock slew at TT, 92.3 ps on 8 ungated flops)
     - SIGNOFF PASS
   * - die
     - 5,478.6 um2
     - 5,445.9 um2 (36.018 x 151.2 um)
   * - cell area, core utilization
     - 3,282 um2, 61.3%
     - 3,231.5 um2 in 5,345.1 um2, 60.5%
   * - setup (SS), hold
     - +0.9 ps, +11.0 ps
     - +22.0 ps, +6.2 ps
   * - power (workload, TT)
     - 8.46 mW
     - 10.29 mW (workload channel over the whole reach: every tap active)
   * - wire length
     - 129,436 um
     - 115,360 um
   * - placed cells (sign-off's ``placed_cells``)
     - 24,854
     - 24,431 (22,197 in sign-off's ``logic_cells``)

Mutants of this run: the survivors are listed in the README. The clock slew
row of the pending list was removed for this run, since its check passes.
