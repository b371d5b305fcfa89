Top global route: the north channel
===================================

The first global route of ``ffe_lane`` (tiles from the placed tile's views,
memories in the east column, no clock tree) had no overflow but a worst
setup slack of -1067 ps (TNS -24.9 ns). The worst paths ran from the
readback select register to the readback result register and from the
update bus register in the east column to ``u_tile_3``, with slews of
815 ps: the north channel held only wires, so nothing could repeat the
configuration, update and readback buses along their 300 um.

Fix: four rows of placement along the tiles' north edges (the north channel
is 30 rows, 8.10 um: 4 for repeaters and 26 for wiring). The repair step
then buffers these buses.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - north channel wiring only
     - -1067
     - -24.9
     - 0
   * - 4-row repeater band in the north channel
     - -49.75
     - -1.65
     - 0

The remaining worst path is the synchronized compute reset, which fans out
from the west band to about 2,000 flops across the die. The busiest cut of
the south channel (at tile 5) carries 341 nets: M4 uses 142 of 258 tracks,
M2 113 of 345 and M6 88 of 194. The north channel's busiest cut (at tile 2)
carries 93 nets, 60 of 180 M4 tracks. These figures rest on views of a tile
placed with an ideal clock and on the memory's typical-only view, so they
are estimates. Layer use overall: M2 16.4%, M3 14.1%, M4 20.9%, M5 6.5%,
M6 16.3%, M7 0.35%.

The top's own cell area is 1,308 um2 over 6,305 um2 of rows, a utilization
of 20.7% against the plan's 52%. The outline is fixed by the tile row and
the 2:1 rule, and the top's logic came out at about 8,000 cells rather than
the estimated 14,000, so the target cannot be reached without cutting the
south channel, which made the placer diverge (GPL-0305).
