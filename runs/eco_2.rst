Repair round on the routed top of lane_route_4
==============================================

The top's ECO stage (``flow/ffe_lane/eco.tcl``, ``make lane-eco``, 4
threads) ran on a copy of the routed database of ``lane_route_4`` while its
sign-off run went on. Its figures before repair equal sign-off's (setup at
SS and hold at FF)::

   eco before slow: setup -81.1 ps, hold 2.5 ps
   eco before fast: setup 225.2 ps, hold -31.2 ps
   eco before: 5 setup and 14 hold endpoints fail, 50 slew and 0 capacitance pins over
   [INFO RSZ-0039] Resized 44 instances.
   [INFO RSZ-0038] Inserted 29 buffers in 72 nets.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   eco: 303 cells changed, 714 nets lose their wires, 826 nets touched

Detailed routing in the stage's own session::

       Completing 10% with 0 violations.       elapsed time = 00:02:24
       Completing 20% with 0 violations.       elapsed time = 00:04:47
       Completing 30% with 216362 violations.  elapsed time = 00:08:23
       Completing 40% with 216362 violations.  elapsed time = 00:11:17

As in ``eco_1``, the router worked through the whole die rather than the
826 touched nets, and a third of the way through it held over 216,000
violations. The stage was stopped at 11 minutes, and no database came out
of it. The top's final stage still reads the route stage, and the misses of
``lane_route_4`` stand as that run's sign-off gives them.

The two ways of ``eco_1`` remain: destroying every signal wire and keeping
the guides (a full detailed route, about 40 minutes on 8 threads for this
top), or running the repair inside the route stage's own session after
``detailed_route``, where the router keeps its state. Neither was tried in
this run.
