Top floorplan sized from the regions' cells
===========================================

The outline of lane_route_2 was 60,093.5 um2 against the specification's
58,000 um2, and the top's own cells filled 32.8% of its rows. The new
floorplan sizes each region of rows for 52% of its modules' routed area and
sets the channels from their cut counts. The netlist is flat, so each cell
was given its module from its name, or from most of its neighbours where it
has none, on the synthesized and routed databases of lane_route_2 (routed
growth 1.28 overall, 1.88 for the capture logic, 1.52 for the feeder).

The height is the tile with a south channel of 36 rows (10 rows of feeder
and gather cells along the pins, 26 plain) and a north channel of 14 rows
(2 rows of islands), and the die is 2:1. The channels between tiles are
24 sites. The memories stand in two columns against the east edge, pin edges
facing the capture rows between them, and the engine fills the east column
above them. 72 repeaters (BUFx4) cut the ``upd_dir`` nets of u_tile_0 to
u_tile_4 in the islands of u_tile_5, u_tile_3 and u_tile_1, about 75 um
apart.

The trial ran the floorplan, placement and the congestion stage on the
synthesized netlist of lane_route_2 and the tile views of tile_route_3, on
4 threads.

::

   floorplan: die 333.72 166.86 um, core 0.54 0.54 333.18 166.32 um, tiles 36.288 x 152.28 um, south channel 36 rows, north channel 14 rows, west band 5.076 um, east column 25.596 um, memory pin channel 6.48 um, engine from y 99.36 um
   rows: cell area 1553 um2, placement area 3901 um2, utilization 39.8%
   rows: 72 beat repeaters in the islands of u_tile_5, u_tile_3, u_tile_1
   region south    rows   898.1 um2 (planned   898.1), cells  377.1 um2, 42.0%
   region west     rows   792.2 um2 (planned   792.2), cells  355.5 um2, 44.9%
   region engine   rows  1713.9 um2 (planned  1713.9), cells  760.9 um2, 44.4%
   region capture  rows   384.9 um2 (planned   384.9), cells  153.7 um2, 39.9%
   region north    rows   112.2 um2 (planned   112.2), cells   73.8 um2, 65.8%
   Total          1568469        338540           21.58%             3 /  3 / 598
   grt: south channel at x 175.4 um: 308 nets, M2 133/285, M4 133/213, M6 47/160
   grt: north channel at x 250.6 um: 141 nets, M2 78/120, M4 51/90, M6 25/67
   worst slack max -672.87
   tns max -30435.84

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_2 (lane_grt_taps11 at global route)
     - lane_floorplan_3
   * - die
     - 346.68 x 173.34 um, 60,093.5 um2
     - 333.72 x 166.86 um, 55,684.5 um2
   * - rows
     - 6,259 um2
     - 3,901 um2
   * - top's own utilization
     - 26.7% placed, 32.8% routed
     - 39.8% at the floorplan, 44.1% placed
   * - global route overflow
     - 0
     - 598 (M2 533, M3 31, M4 15, M5 16, M6 3)
   * - setup at global route (SS)
     - -17.6 ps
     - -672.9 ps, TNS -30,436 ps

The outline meets the goal, and every region except the north islands
places below 45%. The islands hold 73.8 um2 of cells, not the 58 planned:
the sizing counted the beat registers and repeaters but not the repair
buffers of the north channel's configuration and readback buses (wire and
placement buffers, 22.7 um2) and the reset gates ahead of each beat register.
``make lane-check`` fails on it (``FAIL regions: north at 65.8%``). The
islands now span each tile (156.8 um2). Placed again with them, every region
holds (south 41.2%, west 45.4%, engine 44.4%, capture 40.5%, north 47.5%,
43.6% in all) and ``make lane-check`` passes 8 of 8. The congestion stage
was not run again on that placement, so the overflow and setup figures
in the table are those of the first placement.

The overflow lies inside the outlines of u_tile_5 to u_tile_7 (581 of the
596 gcells in the congestion report, 15 in the north channel), mostly on M2,
where the tiles leave no capacity. The south and north channels themselves
stay under 66% of the tracks of any layer at the cuts. The cause is not found yet; the nets that cross the tiles there run
between the engine above the memories and the logic west of the column, and
the channels beside the tiles are now 1.296 um instead of 2.16 um.

The worst setup path runs from the compute reset synchronizer through a
chain of placement buffers into the engine and through ``beat_repeater_71``
to ``u_engine.upd_dir[39]``; that repeater shows 841 ps of cell delay for a
6.7 fF load. The fixed repeaters and the reset fan-out need a look before the
next trial.

Nothing after global routing was run: no clock tree, detailed routing or
sign-off. The figures rest on the memory's typical-only timing view and are
estimates.

The floorplan check was seen to fail on a damaged copy of the placed
database (memory ``g_ram[2]`` set to R0 and unfixed, one west band row
deleted): ``FAIL macros``, ``FAIL keep-outs``, ``FAIL regions``,
"5 passed, 3 failed", exit 1.

The first placement of the trial is in
``doc/pictures/ffe_lane_floorplan_3_placed.png``.
