Floorplan checks
================

``make tile-check`` (``scripts/check_floorplan.tcl``) holds the placed tile
to its floorplan and scan targets: the power grid, utilization, routing
layers, pin sides and order, the clock pin at the centre of the south edge,
keep-outs and both scan chains. ``make lane-check``
(``flow/ffe_lane/check.tcl``) holds the placed top to its outline, macro
places and orientation on the grid, keep-outs, the top's own utilization,
pin sides and order, and routing layers.

On the databases of runs ``tile_place_3`` and ``lane_grt_taps11`` both pass
(7 of 7 and 6 of 6). Each was seen to fail on a damaged copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Result
   * - tile
     - ``upd_dir[0]`` moved to the south edge, two ``cfg_data`` pins
       swapped, one scan input cut
     - pin order and scan chains failed, "5 passed, 2 failed", exit 1
   * - tile
     - database missing
     - failed
   * - top
     - ``u_tile_3`` moved one site, two ADC pins swapped, a buffer placed in
       the north channel's wiring rows
     - macros, keep-outs and pin order failed, exit 1
