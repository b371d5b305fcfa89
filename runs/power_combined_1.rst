Power of the release 1.2 levels together
========================================

Run ``power_combined_1``: the power ratios of the top of
``lane_route_17`` (release 1.2's clock plan, sign-off netlist and
parasitics of its timing run) with the tile of ``tile_threshold_2``
(threshold step, sign-off netlist and parasitics of its timing run)::

   scripts/power_ratios.sh --tile-netlist TILE.v --tile-spef TILE_TT.spef \
     --lane-netlist LANE.v --lane-spef LANE_TT.spef --out build/power_combined --jobs 6      (33 minutes)
   scripts/power_ratios.sh --liberty-corner SS --saif-from build/power_combined ...          (5 minutes)

The top's database ends its ECO round with 8 routing violations
(``lane_route_17``), so these are the figures of a trial, not of a
signed-off macro. SRAM figures are estimates on the typical-only model.

::

   ratio idle     5.8% of the workload's standard-cell power at Liberty TT, SPEF given, limit 15%: PASS
   ratio partial  69.7% of the workload's standard-cell power at Liberty TT, SPEF given, limit 70%: PASS
   ratio idle     8.2% of the workload's standard-cell power at Liberty SS, SPEF given, limit 15%: PASS
   ratio partial  70.4% of the workload's standard-cell power at Liberty SS, SPEF given, limit 70%: FAIL

.. list-table:: Standard-cell power, mW: release 1.1 (``own_checks_9``, ``power_ss_1``), the new tile with release 1.1's top (``tile_threshold_2``), and both new levels
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``tile_threshold_2``
     - ``power_combined_1``
   * - TT workload, partial
     - 89.702, 62.545
     - 86.325, 60.068
     - 86.024, 59.997
   * - TT partial ratio
     - 69.73%
     - 69.58%
     - 69.74%
   * - SS workload, partial
     - 77.846, 55.985
     - 70.273, 49.488
     - 70.146, 49.376
   * - SS partial ratio
     - 71.92%
     - 70.42%
     - 70.39%
   * - SS clock tree, workload and partial
     - 12.012, 9.286
     - 11.998, 9.275
     - 12.051, 9.365
   * - SS clock gates, workload and partial
     - 0.765, 0.605
     - 0.765, 0.605
     - 0.843, 0.677
   * - SS logic, workload and partial
     - 47.393, 33.631
     - 40.048, 27.463
     - 39.675, 27.195
   * - top's cells at TT, workload
     - 9.124
     - 9.124
     - 8.857

The new top draws 0.267 mW less in the workload at TT, since 2,839 hold
buffers are gone, but its clock tree and gates draw more in every case:
the 37 gate copies, the 112 tap cells and the 358 line cells of
``BUFx2_ASAP7_75t_L``, which costs 1.4 times the power of
``BUFx2_ASAP7_75t_R`` for a picosecond. The partial-load ratio is
unchanged at SS (70.39% against 70.42%) and 0.16 points higher at TT, and
the slow-corner figure stays over the limit.
