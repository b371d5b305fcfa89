Top rebuilt from synthesis, and its ECO round's long M7 violations
==================================================================

Run ``lane_route_11``: on a machine with an empty ``build/``, ``make
lane-final NUM_CORES=8`` at ``8c129ff`` against the views of the rebuilt
tile (``tile_release_2``), then the ECO and final stages again at
``f790c94`` and ``bec3b14``.

Rebuild
-------

Synthesis to the routed database took 39 minutes. The stages repeat
``lane_route_10``: at global route no overflow, 15 crossing drivers made
BUFx16f ahead of the route and the 17 crossing nets held from the repairs,
188 hold buffers (as ``lane_grt_5``); the detailed route went from 4,370
violations to 0 in its fifth pass (12 minutes). The ECO round read the same
figures as ``lane_route_10``::

   eco before slow: setup 2.9 ps, hold 22.5 ps
   eco before fast: setup 288.9 ps, hold -7.0 ps
   eco before: 0 setup and 93 hold endpoints fail, 5 slew and 0 capacitance pins over
   row_crossings: 8 drivers of nets across the tile row swapped for BUFx16f, 0 such buffers inserted
   eco: 1046 cells changed, 1193 nets lose their wires, 1608 nets touched

Fresh route at ``8c129ff``
--------------------------

The fresh route passed through 4,187, 489, 239, 3, 2 and 2 violations and
went on into its stubborn tiles pass, at 36 GB and rising, where it was
stopped: the limit that ``3e7b991`` gave it had not taken effect, since the
flow's own ``DETAILED_ROUTE_END_ITERATION`` (64) was already among the
route's arguments and the wrapper kept that one. ``f790c94`` replaces it.

Fresh route and clean-up at ``f790c94``
---------------------------------------

The fresh route ended after its two guides tiles passes with the same 2
violations, now named::

   violation type: Short
       srcs: net:net2008 net:net7842
       bbox = (194.8800, 9.4720) - (194.9120, 160.0430) on Layer M7
   violation type: Metal Spacing
       srcs: net:VDD net:net7841
       bbox = (119.0720, 9.5360) - (119.1040, 160.0430) on Layer M7

Each runs the whole height of the tile row, in the channels between
``u_tile_4`` and ``u_tile_5`` (x 193.698 to 195.264 um) and between
``u_tile_2`` and ``u_tile_3`` (x 118.530 to 120.096 um). The channels carry
M7 supply straps 0.544 um wide (VDD at x 118.528 to 119.072, VSS at 119.616
to 120.160 and at 194.240 to 194.784). net2008 and net7842 share the M7
track at x 194.896; net7841 runs on the track at x 119.120, 0.032 um from
the VDD strap, closer than the spacing that a wide strap needs over a long
parallel run.

Cause: over the tile row M2 to M6 are blocked and M7 is the top routing
layer, so a net there cannot jog, and the router, which repairs a clip at
a time, cannot move a 150 um wire to another track as a whole. The first
clean-up round routed the three nets again along the same guides and put
them back on the same tracks (15, 5, 6 and 6 violations in its passes, 3 at
its end, the same two boxes); its stubborn tiles pass grew to 33 GB.

Second attempt (``bec3b14``): each clean-up round closed the track of every
violation longer than 10 um with a temporary M7 obstruction (the box
widened by one pitch across the layer) before routing the nets again. The
round's report came back with the same boxes on M7, and none of them
named an obstruction, while two new spacing violations at the row's
south edge named the stage's M5 and M6 blockage: the router of the same
session did not take the new obstructions in. The round was stopped in
its second clean-up.

net7841 and net7842 are not in the route stage's database: they came from
the round's own repair, whose ``repair_design`` at a 30% slew margin
found 148 nets to mend and buffered 107, crossing nets among them (the
round then swapped 8 crossing drivers for BUFx16f, the new buffers).
net2008, one of the 17 crossing nets of the route stage, had routed clean
there. So the two violations are the new crossing nets' M7 tracks beside
the old ones.

Third attempt (``85b1a14``): the crossing nets are held from the round's
repairs, as the global route stage holds them, so that the round makes no
new crossing net and the fresh route meets the 17 nets with the guides
that the route stage routed clean; their drivers are still swapped for
BUFx16f after legalization. The crossing nets met the slew limit on the
extracted route stage (none of the 5 pins over it lies on one). The
obstructions are out of the script again, and one clean-up round, ending
at pass 3, stays for other violations. The wrapper and the report parser
were run once in a stand-alone session with the router and the repairs
stubbed: the 17 nets are held during each repair and freed after it, also
when the repair fails, and a damaged report stops the round.

Round at ``85b1a14``
--------------------

::

   eco: 17 nets across the tile row held from orfs_repair_design
   [INFO RSZ-0034] Found 140 slew violations.
   [INFO RSZ-0038] Inserted 59 buffers in 99 nets.
   eco: 17 nets across the tile row held from orfs_repair_timing
   [INFO RSZ-0032] Inserted 348 hold buffers.
   row_crossings: 0 drivers of nets across the tile row swapped for BUFx16f, 0 such buffers inserted
   eco: 1033 cells changed, 1177 nets lose their wires, 1584 nets touched
   fresh route: 4,187, 489, 232, 4 and 0 violations
   eco: 0 detailed-route violations
   eco after slow: setup 8.0 ps, hold 16.6 ps
   eco after fast: setup 288.2 ps, hold 1.1 ps
   eco after: 0 setup and 0 hold endpoints fail, 2 slew and 0 capacitance pins over

The round took 34 minutes on 8 threads; the final stage followed.

Sign-off
--------

``signoff run signoff/ffe_lane.toml -j 8 --record`` (31 minutes)::

   open  electrical   slew/{func,shift}/{SS,TT,FF}: 2 pins over; worst _09817_/A2 0.3595 ns at SS
                      (0.3518 TT, 0.3487 FF), _09988_/A2 0.333 ns at SS (at most 0.32)
   PASS  slack        setup +8.0 ps (SS, u_crossing.ready to u_engine.u_round_gate.u_icg/ENA),
                      hold +1.1 ps (FF, u_crossing.cfg_data[11] to u_crossing.shadow_setting[104]/SI)
   PASS  clocks       port skew 36.2 ps at SS (clk), clock slew 36.9 ps at TT
   PASS  ir           1.03% (VDD), 1.28% (VSS) against 2.3
   PASS  drc, lvs, routing, gatesim, equiv, crossings, bench, coverage (100%, 100%), mutants
         (86.7%, 80%), power (111.24 mW), goals (outline 55,685 um2), levels and the rest
   SIGNOFF OPEN ffe_lane (not signed off): 28 passed; open: electrical

Both slew pins lie on crossing nets (net2016 and net2006), which the round
held from its repairs; they were among the 5 pins over the limit before
the round in ``lane_route_10`` as well, which that record first missed.
Both nets cross the row on M7 at x 195.088 um, in the channel between
``u_tile_4`` and ``u_tile_5``, about 29 um east of their drivers (north
band, x 162 and 166 um) and of their loads (south band, x 163 and 167 um).
From the DEF: net2016 has 151.2 um of M7, 31.5 of M4, 26.7 of M2 and 15.8
of M3; net2006 151.5 of M7, 29.5 of M4, 10.6 of M2 and 17.4 of M3. The
M2 to M4 runs to and from the channel set the far-end slew behind the
BUFx16f drivers. Over a tile only M7 is free, and the way up from M6 to
M7 is open only in the channels and in the bands, so where the nets
climb decides the detour.

Against ``lane_route_9``: slew pins 2 (worst 0.3595 ns) against 4 (0.454
ns); setup +8.0 ps against +10.1; hold at FF +1.1 ps against +1.5; port
skew 36.2 ps against 38.8. Own checks on this run (``scripts/*.sh``
singly): measure_cells, latency (8 cycles), four_state, rtl_checks and
both scan shift runs pass; size 211,946 cells (8 x 24,431 + 16,498), SLVT
23.6%, flops behind clock gates 97.9%, top utilization 54.5%.

Where the crossing nets climb
-----------------------------

After sign-off, the route stage's guides (``build/ffe_lane/route/5_route.odb``,
0.57 um gcells) put the long M7 segment of every one of the 17 crossing
nets in a channel column: x 119.13, 156.75, 193.23 to 195.51 (eleven
nets), 231.42 and 81.51 um, none over a tile. The tile's abstract
obstructs M1 to M6 only, and over ``u_tile_4`` M7 carries only the top's
supply straps (0.544 um pairs every 10.8 um). A scratch global route of
that database with its signal wires removed gave M7 274,482 resources,
and 311,887 with every M7 supply shape removed as well, so the straps do
not explain it; M3, which the tiles obstruct, has 415,146. Two more
scratch global routes of the same database settle the cause: with the
eight tile instances removed M7 has 1,325,106 resources, and with the
tile's master given the class CORE in place of BLOCK, its obstructions
(M1 to M6) kept, M7 has the same 1,325,106 while M2 to M6 stay blocked
over the tiles. So the installed global router blocks M7 over an
instance of class BLOCK whose abstract obstructs only up to M6, and the
crossing nets can climb to M7 only in the channels and bands. The next
run lets the global route see M7 over the tiles (for example by giving
the tile's master the class CORE for the global route's calls alone and
BLOCK again after them) and judges the crossing nets' far-end slew at
global route.

Status
------

``SIGNOFF OPEN`` with the slew item in ``signoff/pending``. Next: let the
crossing nets climb to M7 where their drivers and loads stand, or move the
drivers and loads to the channel that the route takes (a driver swap
cannot mend a wire of M2 and M3), and judge the result at global route
with the extracted far-end slew of the 17 crossing nets. The hold margin
at FF (+1.1 ps) is thin.
