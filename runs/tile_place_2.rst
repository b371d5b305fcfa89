Both levels at TAPS 11 with the registered update beat
======================================================

With ``TAPS`` = 11 and the update beat registered at the tile's north edge
(see ``tile_place_1.rst``), the tile and then the top were taken through
placement and the top through global route, from one commit, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cells
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - synthesis
     - ffe_tile
     - 23,724 (1,893 flops, 76 clock gates)
     -
     - 29.9%
     - 0.0 (no wires)
     - 0
   * - detailed placement
     - ffe_tile
     - 23,001
     - 57.6% of 5,378 um2
     - 24.5%
     - 0.0
     - 0
   * - synthesis
     - ffe_lane
     - 9,332 own (2,579 flops, 51 clock gates)
     -
     - 13.9%
     - 0.0 (no wires)
     - 0
   * - detailed placement
     - ffe_lane
     - 10,105 own
     - 26.7% own
     - 9.5%
     - 0.0
     - 0
   * - global route
     - ffe_lane
     -
     -
     -
     - -17.6
     - -31.7

The tile's worst path now starts at the registered beat and ends at an
integrator with 118 ps to spare::

   Startpoint: beat_tap[0]$_SDFF_PN0_
   Endpoint: u_integrators.taps[191]$_DFF_P_
                810.7   data arrival time
                928.2   data required time

At the top the worst paths are the synchronized compute reset, which fans
out from the west band to the engine's correlators and the capture
registers, and the paths into the tiles through their timing views. Global
route has no overflow; the busiest south-channel cut (x = 218 um) carries
364 nets with M4 at 146 of 258 tracks and M6 at 99 of 194, and the busiest
north-channel cut (x = 142 um) carries 110 nets with M4 at 47 of 180.

The top's figures rest on the placed tile's timing view (ideal clock) and
the memory's typical-only view, so they are estimates until the clock tree
and flat timing of both levels have run. Worst hold before the clock tree
is -3.9 ps in the tile (scan input to the first chain flop) and -6.7 ps at
the top.

Placed cells: eight tiles of 23,001 and 10,105 of the top's own make
194,113 before the clock tree, hold repair and fill, which the earlier runs
of this flow on this kit grow by 5 to 10%; ``TAPS`` = 12 would place about
212,000 before those steps. Eleven taps stay the choice, and the count is
checked again at the routed stage.
