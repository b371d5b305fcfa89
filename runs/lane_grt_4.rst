Global route of the top with M2 to M6 blocked over the tile row
================================================================

Runs ``lane_grt_4`` and ``lane_grt_5``: the flow's global route stage
(``make lane-grt NUM_CORES=8``) on the tree-stage database of
``lane_route_9``, which is unchanged, since only
``flow/ffe_lane/pre_grt.tcl`` changed. Each database was then read in a
session of its own with ``estimate_parasitics -global_routing`` at the
three corners (worst slack, slew and capacitance violators, and the layers
of every net with a pin south and a pin north of the tile row).

Cause
-----

In ``lane_route_9`` the nets between the south and north bands cross the
tile row in the 1.6 um channel between two tiles on M3 (36 ohm/um in the
platform's wire model), about 160 um, and four of their far ends stay over
the Liberty slew limit behind 16x drivers (0.454 ns at SS against 0.32).
The tiles' abstracts obstruct M1 to M6, so M7 (12.5 ohm/um) is the only
layer over a tile; blocking M2 to M6 over the channels as well leaves it
the only way across.

``lane_grt_4``: the blockage alone
----------------------------------

``pre_grt.tcl`` creates obstructions on M2 to M6 over the whole row (x from
``u_tile_0`` to ``u_tile_7``, y half a micron inside the tiles' south and
north edges, where their M5 pins are reached from the bands). The global
route ended with no overflow (M7 at 3.6% of its resources). All 16 crossing
nets took M7. But the stage's ``repair_design`` buffered four of them on
the way over the row, where no row stands, and legalization moved one such
buffer 114.9 um into the west band; its net then ran 130 um of M3 and 115 um
of M2, and ``wire7633/A`` read 0.538 ns of slew at SS. Setup fell to
+13.1 ps.

``lane_grt_5``: 16x drivers and held nets
-----------------------------------------

``pre_grt.tcl`` now also gives every crossing net a 16x driver before the
route (``flow/ffe_lane/row_crossings.tcl``, shared with the ECO stage, which
did this only after routing until now: 15 buffers swapped, none inserted)
and holds the crossing nets from the stage's ``repair_design`` and
``repair_timing`` (dont-touch), freeing them again after the repair; the ECO
stage repairs them on extracted wires.

==========================  ==================  ===============  ===============
global route stage          lane_route_9         lane_grt_4       lane_grt_5
==========================  ==================  ===============  ===============
overflow                    0                    0                0
crossing nets on M7         0 of 17              16 of 16         17 of 17
slew violators (3 corners)  0                    1 (0.538 ns)     0
largest legalization move   not recorded         114.9 um         8.4 um
setup WNS                   +26.8 ps             +13.1 ps         +20.6 ps
hold WNS (margin 20 ps)     +20.0 ps             +20.0 ps         +19.7 ps
hold buffers inserted       not recorded         97               188
==========================  ==================  ===============  ===============

``lane_grt_5`` went on to detailed route as ``lane_route_10``. The hold
buffers nearly doubled: the faster crossing drivers and M7 shorten some
short paths (the last repaired endpoint was a scan input in the crossing,
``u_crossing.selected[11]``); their power is left to the power run.
