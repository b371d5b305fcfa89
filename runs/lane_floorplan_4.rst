Compact top floorplan, second trial: north channel from the cut counts
======================================================================

The first trial (lane_floorplan_3) overflowed by 598 at global route. Its
congestion report places 577 of the 596 overflowing gcells on capacity 0
inside the outlines of u_tile_5 to u_tile_7: eleven nets (upd_dir
repeater inputs, configuration and readback bits, two engine nets into
the islands) were driven straight across the tiles once the north channel
at the east column was full. The design review counted 214 nets at the
busiest north cut against 188 usable tracks of a 14-row channel (R22).

Changes against lane_floorplan_3:

- north channel 22 rows (one clear row, 2 rows of islands, 19 plain), south
  channel 32 rows (10 of cells, 22 plain): 54 rows, the most that both
  channels may take; the south channel's busiest cut held 308 nets against
  about 480 usable tracks at 36 rows;
- the revised RTL of 4b624df (tile and engine reset copies, tile freeze bit,
  isolation) and the tile's placed views of the same RTL (36.018 x 151.2 um);
  the channels between tiles are 29 sites (1.566 um), since the tile's new
  width puts the next origin on the M5 track grid there;
- top hold margin 20 ps (was 10; lane_route_2 ended 10.6 ps short at FF after
  routing), which acts from the tree stage on and not in this trial.

The trial ran synthesis, floorplan, placement and the congestion stage
(``make build/ffe_lane/stamps/congestion.done TILE_VIEW_SOURCE=placed``, 5
threads, about 8 minutes), then ``make lane-check``.

::

   floorplan: die 333.72 166.86 um, core 0.54 0.54 333.18 166.32 um, tiles 36.018 x 151.2 um, south channel 32 rows, north channel 22 rows, west band 5.238 um, east column 25.164 um, memory pin channel 6.48 um, engine from y 97.2 um
   rows: cell area 1571 um2, placement area 3996 um2, utilization 39.3%
   rows: 72 beat repeaters in the islands of u_tile_5, u_tile_3, u_tile_1
   Total          1691279        315363           18.65%             0 /  0 /  0
   grt: south channel at x 175.7 um: 299 nets, M2 116/255, M4 119/191, M6 65/143
   grt: north channel at x 100.5 um: 146 nets, M2 71/180, M4 70/135, M6 7/101
   grt: north channel at x 250.9 um: 142 nets, M2 81/180, M4 57/135, M6 7/101
   worst slack max -14.04
   region south    rows   898.1 um2 (planned   898.1), cells  377.4 um2, 42.0%
   region west     rows   823.1 um2 (planned   823.1), cells  364.4 um2, 44.3%
   region engine   rows  1739.3 um2 (planned  1739.3), cells  765.9 um2, 44.0%
   region capture  rows   380.2 um2 (planned   380.2), cells  151.6 um2, 39.9%
   region north    rows   155.6 um2 (planned   155.6), cells   76.4 um2, 49.1%
   utilization 43.4%: cells 1736 um2 over rows 3996 um2
   check_floorplan: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_floorplan_3
     - lane_floorplan_4
   * - die
     - 333.72 x 166.86 um, 55,684.5 um2
     - 333.72 x 166.86 um, 55,684.5 um2
   * - channels (rows south / north)
     - 36 / 14
     - 32 / 22
   * - top's own utilization, placed
     - 44.1%
     - 43.4%
   * - global route overflow
     - 598
     - 0
   * - setup at global route (SS, before the tree)
     - -672.9 ps, TNS -30,436 ps
     - -14.0 ps, TNS -14.0 ps

No layer is over 32% of its capacity. The worst path runs inside the
configuration crossing, from the readback select ``u_crossing.selected[6]``
through its fan-out buffers (one BUFx3 at 156.9 ps) into
``readback_result[5]``; the tile interfaces keep at least 108 ps
(``u_tile_7/cfg_addr[1]``). The compute reset synchronizer's worst path has
341 ps. These are the placement estimates before the clock tree and its
repair, on the placed tile's views and the memory's typical-only model:
estimates.

The picture (doc/pictures/ffe_lane_floorplan_4_grt.png) shows the cells by
unit: the engine above the memories, capture logic between the memory
columns, feeder and gather along the south edge, crossing, ring and reset
logic in the west band, the islands along the tiles' north edges.

The floorplan replaces the one of lane_route_2 in the main flow.
