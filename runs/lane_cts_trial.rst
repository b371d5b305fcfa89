Top clock tree trials on the placement of lane_route_1
======================================================

The clock tree step of the top was repeated three times on the placed
database of ``lane_route_1`` (its RTL and tile views), in a scratch work
folder, to size the new tile trunk and memory clocking before the top was
rebuilt. Arrivals are the late arrival of the rising edge at the slow corner
with placement parasitics, read by a short OpenSTA script on each result.

In ``lane_route_1`` the trunk had one ``BUFx16f`` at the port for eight tile
buffers across 300 um (0.57 ns of slew, tile registers from 357 to 559 ps)
and all four memories hung on one leaf net (364 ps of clock slew). The
trials replace both:

- The tile trunk is a tree centred on the tile row: a driver at the port, a
  buffer at the middle of the row, one for each half and one at each tile
  pin. A chain of ``TILE_TRUNK_DELAY`` buffers at the port can delay it.
- Each memory is clocked by a buffer beside the nearest ungated leaf buffer,
  on that buffer's input net, and a second buffer at its clock pin.
- ``CTS_CLUSTER_DIAMETER = 30`` and ``CTS_BUF_DISTANCE = 60``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile pins (8)
     - Memory pins (4)
     - Memory pin slew
     - Hold buffers
   * - pair level, 3 delay buffers
     - 395.6 to 397.9 ps
     - 492 to 535 ps
     - 63 to 156 ps (one buffer beside the leaf)
     - 2,466
   * - pair level, no delay buffer
     - 301.1 to 303.3 ps
     - 527 to 556 ps
     - 63 ps (second buffer at the pin, ``BUFx4``)
     - 2,456
   * - no pair level, no delay buffer
     - 278.9 to 291.1 ps
     - 498 to 528 ps
     - 25 to 26 ps (``BUFx12f`` at the pin)
     - 2,375

The top's own registers had a mean arrival of 546.7 ps in every trial. The
tile's own insertion delay is about 280 ps at the slow corner, so the last
trial clocks the tiles' registers about 18 ps after the top's mean, against
a spread of 202 ps between tiles in ``lane_route_1``. Each delay buffer adds
about 31 ps, so none is used. The top was rebuilt with the last trial's
settings (``TILE_TRUNK_DELAY = 0``).

Two findings went into the RTL and constraints of the rebuild:

- The 68 beat registers that drive the tiles' update ports had one clock
  gate for the whole row and arrived at 829 to 856 ps, about 300 ps after
  the mean. The engine now has one gate per tile.
- Setup still missed by 72 ps at ``scan_out[17]`` and on the tiles' scan
  pass-through, which the tile's timing view times at 1 ns in the
  functional mode. The top's SDC now times the setup of the tiles' scan
  ports in the shift mode only, with its reason written beside it.

Hold repair fell from 3,738 buffers in ``lane_route_1`` to 2,375 in the
last trial. These figures rest on placement parasitics and the memory's
typical-only view, so they are estimates.
