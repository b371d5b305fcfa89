Own checks on tile_route_4 and lane_route_4
===========================================

The project's own checks, run one by one on the sign-off outputs of
``tile_route_4`` and ``lane_route_4`` at ``937d07d`` (``scripts/own_checks.sh``
runs the same scripts in one go; it was not run as a whole on these runs).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh`` (tile)
     - PASS, 2 chains, 1,835 flops
   * - ``scripts/scan_shift.sh`` (top with tiles)
     - PASS, 19 chains, 17,233 flops
   * - ``scripts/four_state.sh``
     - PASS, 3 cases
   * - ``scripts/rtl_checks.sh``
     - PASS
   * - ``scripts/measure_cells.sh``
     - PASS, 5 of 5: top 55.0% of its rows, SLVT 23.6% of the macro, 97.9% of
       flops behind clock gates; 212,121 cells (8 x 24,431 + 16,673)
   * - ``scripts/power_ratios.sh``
     - PASS: idle 6.7%, partial 69.9% of the workload's standard-cell power
   * - ``scripts/flat_timing.sh``
     - FAIL, 0 of 4 (below)
   * - ``scripts/latency.sh``
     - PASS, 8 cycles (from the bench of ``lane_route_4``)

Power ratios
------------

``scripts/power_ratios.sh --source flow`` with the tile's sign-off netlist
and typical SPEF (``--tile-netlist``, ``--tile-spef``) and the top's
``6_final.v`` and ``6_final.spef``; the top's files equal its sign-off run's
``layout/final.v`` and ``parasitics/TT.spef`` byte for byte, apart from the
SPEF's header lines. Four threads; the simulation build took 22 minutes,
the three windows 20, the power 6.

::

   power workload   92.265 mW standard cells (internal 55.700, switching 35.940, leakage 0.625; clock tree 17.352, clock gates 0.966, flops 21.380, logic 52.719), SRAMs 4.654 mW, activity on 100.0% of 749116 pins, 38399.0 ns
   power idle        6.205 mW standard cells (internal 2.762, switching 2.517, leakage 0.926; clock tree 4.530, clock gates 0.293, flops 0.490, logic 0.894), SRAMs 0.000 mW, activity on 100.0% of 749116 pins, 3184.0 ns
   power partial    64.508 mW standard cells (internal 38.430, switching 25.310, leakage 0.768; clock tree 13.521, clock gates 0.758, flops 14.754, logic 35.587), SRAMs 0.000 mW, activity on 100.0% of 749116 pins, 4538.0 ns
   ratio idle     6.7% of the workload's standard-cell power, limit 15%: PASS (6.4% with the SRAMs)
   ratio partial  69.9% of the workload's standard-cell power, limit 70%: PASS (66.6% with the SRAMs)
   POWER RATIOS PASS

The partial case passes by 0.1 points. Its breakdown against the
``31aef09`` RTL (``own_checks_2``: clock tree 12.6 mW, flops 15.4 mW, logic
43.0 mW of 71.7 mW at 91.3%) shows the logic share down by 7.4 mW, with the
workload's channel now keeping every tap busy at full load.

Flat timing
-----------

::

   flat func/SS: setup WNS -81.1 ps, TNS -436.7 ps, 11 failing endpoints (283 s)
   flat func/SS: hold WNS -17.7 ps, TNS -79.4 ps, 7 failing endpoints (291 s)
   flat func/SS: top to tile hold worst slack -17.7 ps, 7 failing of 1000 endpoints searched, u_reset.tile_rst_n[7]$_DFF_P_/QN to u_tile_7/reset_boundary$_DFF_P_/D (395 s)
   flat func/SS: clock arrival clk tiles less top 97.9 ps
   FAIL flat_timing/func/SS: setup slack -81.1 ps; hold slack -17.7 ps (605 s)
   flat func/FF: setup WNS 118.5 ps, TNS 0.0 ps, 0 failing endpoints (308 s)
   flat func/FF: hold WNS -42.4 ps, TNS -201.6 ps, 19 failing endpoints (317 s)
   flat func/FF: top to tile hold worst slack -42.4 ps, 13 failing of 1000 endpoints searched, u_reset.tile_rst_n[7]$_DFF_P_/QN to u_tile_7/reset_boundary$_DFF_P_/D (410 s)
   flat func/FF: clock arrival clk tiles less top 54.3 ps
   FAIL flat_timing/func/FF: hold slack -42.4 ps (645 s)
   flat shift/SS: setup WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints (262 s)
   flat shift/SS: hold WNS -17.7 ps, TNS -79.4 ps, 7 failing endpoints (268 s)
   flat shift/SS: top to tile hold worst slack -17.7 ps, 7 failing of 1000 endpoints searched, u_reset.tile_rst_n[7]$_DFF_P_/QN to u_tile_7/reset_boundary$_DFF_P_/D (374 s)
   flat shift/SS: clock arrival clk tiles less top 97.9 ps
   FAIL flat_timing/shift/SS: hold slack -17.7 ps (567 s)
   flat shift/FF: setup WNS 239.1 ps, TNS 0.0 ps, 0 failing endpoints (265 s)
   flat shift/FF: hold WNS -42.4 ps, TNS -201.6 ps, 19 failing endpoints (270 s)
   flat shift/FF: top to tile hold worst slack -42.4 ps, 13 failing of 1000 endpoints searched, u_reset.tile_rst_n[7]$_DFF_P_/QN to u_tile_7/reset_boundary$_DFF_P_/D (395 s)
   flat shift/FF: clock arrival clk tiles less top 54.3 ps
   FAIL flat_timing/shift/FF: hold slack -42.4 ps (577 s)
   flat_timing: 0 passed, 4 failed (reports in build/flat_timing)

Setup at SS equals the top's sign-off miss (the readback multiplexer) with
the capture result gate's enable and three feeder retime gates besides. The
hold misses all run from the top's registers into the tiles: the tile reset
registers into each tile's ``reset_boundary`` and the beat registers into
``beat_dir``. The tiles are clocked 97.9 ps after the top's mean at SS. In
``lane_route_2`` they ran 60 ps ahead, and ``TILE_TRUNK_DELAY = 2`` was set
to delay them; the trim of the free registers' tree (``937d07d``) then moved
the top's registers about 130 ps earlier. Dropping the two trunk buffers
(about 31 ps each) is the next run's fix.
