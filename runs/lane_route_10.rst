Top with M2 to M6 blocked over the tile row
============================================

Run ``lane_route_10``: ``make lane-final NUM_CORES=8`` from the tree-stage
database of ``lane_route_9`` (the stages before global route are
unchanged), with the global route stage of ``lane_grt_5``
(``runs/lane_grt_4.rst``): M2 to M6 blocked over the whole tile row, the 17
nets between the south and north bands given 16x drivers before the route
and held from the stage's repairs. The tile's ECO, final and view stages
ran again (the ECO script changed, below); the ECO kept the routed tile, its
database, netlist, DEF and SDC came out byte for byte those of
``tile_route_4``, and the judged GDS and SPEF, which differ in their dates
alone, were put back before the top's final stage.

Cause
-----

In ``lane_route_9`` four far ends of those nets missed the Liberty slew
limit at every corner (worst 0.454 ns at SS against 0.32): they crossed the
row in the 1.6 um channel between two tiles on M3, about 160 um, whose
resistance sets the slew behind any driver.

Route and ECO
-------------

Detailed route: 4,370 violations in the first pass, 0 after the fifth
(44 minutes on 8 threads, beside the tile's release run). On the extracted
routed top the ECO round read::

   eco before slow: setup 2.9 ps, hold 22.5 ps
   eco before fast: setup 288.9 ps, hold -7.0 ps
   eco before: 0 setup and 93 hold endpoints fail, 5 slew and 0 capacitance pins over
   repair: 67 buffers and 44 resized for slew, 348 hold buffers
   row_crossings: 8 drivers of nets across the tile row swapped for BUFx16f, 0 such buffers inserted
   eco: 1046 cells changed, 1193 nets lose their wires, 1608 nets touched

The five slew pins are ``place2572/A`` (0.375 ns), ``_09817_/A2``,
``place2187/Y``, ``_09988_/A2`` and ``beat_repeater_70/A`` (0.331 ns). This
record first said that none of them lay on a crossing net; two do:
``_09817_/A2`` is the far end of net2016 and ``_09988_/A2`` that of
net2006, both crossing nets (found in ``lane_route_11``).

The round's incremental detailed route stopped on a pin without an access
point (DRT-1231, ``u_capture.error_capture[21]/D``) after 21 minutes on 6
threads. Its handler looked for the pin's name only in the flow's
``NAME.tmp.log``, while the top's round, a script of the flow's ``run``
target, writes ``NAME.log``; it now reads every log written since the round
began (``flow/common/eco.tcl``), and the top's round runs on 12 threads.
Run again, the route stopped on that pin, destroyed its net's wires, routed
again and stopped on another untouched flop's input
(``u_feeder.sample_sign[2]/D``). The top's round now destroys every routed
wire before its first detailed route and routes the die afresh along its
guides (``flow/ffe_lane/eco.tcl``), as the route stage does, which met no
such pin.

The fresh route on 12 threads went from 4,187 violations in its first pass
to 489, 239, 3 and 2, kept 2 into the router's stubborn tiles iterations,
and grew there past 43 GB of the machine's 47, so it was stopped. The route
stage on 8 threads had ended at 0 in its fifth pass under 10 GB, so the
round now runs on 8 (``bf9fcf6``). The router is deterministic across
thread counts: on 8 the same fresh route passed through 4,187, 489, 239, 3
and 2 violations again.

The second fresh route, on 8 threads, came to the same 2 violations on M7
(a metal short and a metal spacing, no other layer) in its fourth pass,
kept them through two guides tiles passes, and was at 30.6 GB and rising
in its first stubborn tiles pass when it was stopped. The round now ends
the fresh route after pass 4 and routes again the nets that its
violations name, up to three times (``3e7b991``).

Status
------

That round was cut off with the machine it ran on, and nothing of
``lane_route_10`` reached sign-off. Its limit on the fresh route had not
taken effect: the flow's own ``DETAILED_ROUTE_END_ITERATION`` (64) was
already among the route's arguments, and the wrapper kept it, so that
round too would have run into the stubborn tiles pass. The flow was run
again from synthesis on a new machine as ``lane_route_11``
(``runs/lane_route_11.rst``), which met the same 2 violations and names
their nets.
