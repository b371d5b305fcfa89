Own checks on the rebuilt macro
===============================

``scripts/own_checks.sh`` in the work folder at ``b264f7e`` (uncommitted
documents aside), after the record runs of both levels on the databases of
``tile_route_5`` (``a9d366b7df604703``) and ``lane_route_18``
(``2fc0f74a7f45316f``), on sign-off's netlists and parasitics::

   own: scan_shift_tile passed (84 s)
   own: scan_shift_lane passed (457 s)
   own: four_state passed (7 s)
   own: rtl_checks passed (55 s)
   own: cells_tile passed (1 s)
   own: cells_lane FAILED (2 s)
   own: flat_timing FAILED (380 s)
   own: power_ratios passed
   own: latency passed (0 s)
   own: 7 passed, 2 failed

The shift sessions of flat timing stopped with no verdict on a fault of the
new ``scan_en`` check (``can't set "worst(max)": variable isn't array``),
mended at ``089488d`` and run again alone
(``scripts/flat_timing.sh --modes shift``, ``build/flat_timing_shift``).
Both runs fail on the range of the top's registers alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 19 chains of the top with its tiles, 17,233 flops, all on a chain
       (tile chains 917 and 918, top chains 1,084, 1,084 and 385); the
       tile's two chains alike
   * - four-state and RTL checks
     - pass (3 four-state cases, twelve bench runs with the bound checks)
   * - cells
     - 207,847 (8 x 24,302 + 13,431); SLVT 4.1% (tile 3.9%, top 7.3%);
       97.9% of flops behind clock gates (tile 98.4%, top 95.5%); tile
       utilization 60.9%; top utilization 48.5%, FAIL against the window
       of 49 to 60%; the top's hold buffers 1,839 (242 to scan inputs
       alone), the tile's 840
   * - flat timing
     - func/SS setup +12.4 ps, hold +13.1 ps; func/FF setup +262.5 ps,
       hold +5.8 ps; shift/SS setup +86.1 ps, hold +13.1 ps; shift/FF
       setup +286.1 ps, hold +5.8 ps; ``scan_en`` to 18,048 SE pins, setup
       +1,957.6 ps at SS, hold +47.1 ps at FF; the top's ``clk`` registers
       over 61.0 ps at SS and 57.8 ps at FF, FAIL against 50 ps
   * - latency
     - 8 cycles (limit 11)
   * - idle power
     - 5.8% of the workload at TT (5.5% with the memories)
   * - partial-load power
     - 69.73% of the workload at TT, PASS (66.1% with the memories)

Flat timing
-----------

::

   flat func/SS: clock arrival clk top              2168 pins, min   390.4 max   451.4 mean   408.4 ps
   flat func/SS: clock arrival range clk top 61.0 ps, bound 50 ps
   flat func/SS: clock arrival clk tiles           14680 pins, min   419.7 max   498.7 mean   438.9 ps
   flat func/FF: clock arrival range clk top 57.8 ps, bound 50 ps
   flat func/SS: top to tile hold worst slack 54.4 ps, u_engine.upd_dir[3] to u_tile_0/beat_dir[3]
   flat func/FF: top to tile hold worst slack 15.9 ps, u_engine.upd_dir[59] to u_tile_7/beat_dir[3]
   flat func/FF: tile to top hold worst slack 57.7 ps, u_tile_6/u_slicer.err_sign[2] to u_capture.error_capture[26]
   flat shift/SS: scan_en to 18048 SE pins, setup 1957.571899 ps, hold 104.695976 ps
   flat shift/FF: scan_en to 18048 SE pins, setup 3648.520508 ps, hold 47.091248 ps

The tree stage put the top's 2,168 ``clk`` registers within 25.5 ps at SS
on placement estimates. On the routed wires, read with the top's SS SPEF
in ``scripts/clock_spread.tcl`` with the SPEF in place of the estimates,
they span 422.3 to 483.4 ps: ``u_reset.tile_rst_n[7]``, alone on
``ring_leaf_12``, is the latest at 483.4 ps, 11 ps after the next, and
the feeder's split order gates follow at 470 to 472 ps, against 422.3 ps
at the capture unit's result gate. In ``lane_route_17`` the same flow gave
46.7 ps. The tree stage balances on estimates with the clock wires on M5,
and the ECO round's fresh route gives the clock nets new wires, which
here moved single-register branches by 20 to 40 ps. Setup and hold pass
flat in both modes at both corners, so the range stays listed in
``signoff/pending`` with its cause.

Power
-----

::

   power workload   85.981 mW standard cells (internal 51.010, switching 34.800, leakage 0.171; clock tree 14.811, clock gates 1.053, flops 21.186, logic 48.953), SRAMs 4.654 mW
   power idle        4.999 mW standard cells (clock tree 3.993, clock gates 0.302, flops 0.479, logic 0.216)
   power partial    59.951 mW standard cells (clock tree 11.456, clock gates 0.846, flops 14.609, logic 33.049)
   ratio idle     5.8% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 15%: PASS (5.5% with the SRAMs)
   ratio partial  69.7% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 70%: PASS (66.1% with the SRAMs)

The workload draws 85.981 mW at TT against 89.702 mW in release 1.1
(``own_checks_9``), and the partial case 59.951 against 62.545 mW, a ratio
of 69.73% in both. The same activity at the slow corner
(run ``power_slow_2``: ``scripts/power_ratios.sh --source signoff
--liberty-corner SS --saif-from build/power_ratios``)::

   power workload   69.881 mW standard cells (internal 41.590, switching 26.910, leakage 1.381; clock tree 12.050, clock gates 0.832, flops 17.409, logic 39.632), SRAMs 4.654 mW
   power idle        5.703 mW standard cells (leakage 1.882; clock tree 3.336, clock gates 0.255, flops 0.718, logic 1.394)
   power partial    49.265 mW standard cells (leakage 1.615; clock tree 9.352, clock gates 0.673, flops 12.105, logic 27.175)
   ratio idle     8.2% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 15%: PASS (7.7% with the SRAMs)
   ratio partial  70.5% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 70%: FAIL (66.1% with the SRAMs)

The partial case reads 70.50% at SS (71.9% in release 1.1, 70.39% in
``power_combined_1``). The tile's threshold step took most of the
leakage away (1.381 mW in the workload at SS against 4.146 mW in release
1.1), and the clock tree above the gates, clocked in every case, keeps
the partial case at 78% of the workload's clock-tree power. The figure
stays listed in ``signoff/pending``.
