Hold mend after the top's ECO round
===================================

Run ``lane_route_13``: ``make lane-final NUM_CORES=8`` at ``5f8f147`` in a
second checkout whose build folder held ``lane_route_12`` (every stage up
to the route unchanged), so that only the ECO and final stages ran; then
``signoff run signoff/ffe_lane.toml -j 7 --record`` there. The run tested
the hold mend (``flow/ffe_lane/eco_mend.tcl``) on the database whose one
hold endpoint failed sign-off.

Cause
-----

In ``lane_route_12`` the round's hold repair took every endpoint to its
15 ps margin on the round's timing, where new nets are estimated, and the
round's fresh route then gave every net new wires. One endpoint came out at
-0.2 ps at FF, ``u_crossing.shadow_setting[104]/SI``, fed straight from the
QN of ``u_crossing.cfg_data[11]`` (both SDFHx1 in LVT, no cell between);
the next worst hold endpoint kept +12.8 ps.

First attempt: a buffer
-----------------------

On a copy of ``lane_route_12``'s saved ECO database a scratch session put a
BUFx2 in front of the pin (setup room 835 ps), legalized it alone and
routed the five nets it touched by incremental global and detailed route.
The detailed route's first pass came to 329 violations (M1 spacing 107, M2
spacing 217, shorts 2) and its second to 325, about wires that the route
had left clean: a new session of the router no longer finds the pin access
of the wires it keeps (``lane_route_10``'s incremental route stopped on
DRT-1231 for the same reason). The session was stopped after two passes.

Second attempt: a slower threshold flavour
------------------------------------------

The ASAP7 cells of one function and size have the same pins and
obstructions in every threshold flavour; only the implant layers differ.
The mend takes each driver on the failing path, from the endpoint back to
the launching register, to the next slower flavour (SLVT, LVT, RVT) and
keeps the swap only if the endpoint reaches +3 ps and every setup path
through the cell keeps 10 ps. No wire changes. From the stage's log::

   eco after slow: setup 4.3 ps, hold 14.2 ps
   eco after fast: setup 282.9 ps, hold -0.2 ps
   eco mend: 1 hold endpoints under 3.0 ps
   eco mend: u_crossing.cfg_data[11]$_SDFF_PP0_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
             u_crossing.shadow_setting[104]$_SDFF_PN0_/SI hold -0.2 to 7.7 ps, setup through it 262.4 ps
   eco mended slow: setup 4.3 ps, hold 36.7 ps
   eco mended fast: setup 282.9 ps, hold 7.7 ps
   eco mended: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over

The round itself repeated ``lane_route_12`` to the picosecond (same
``eco after`` lines), as the pinned thread count should give.

Sign-off
--------

``SIGNOFF FAIL ffe_lane (not signed off): 26 passed; failed: slack,
levels``. Both failures are of the checkout, not the design:

- slack: ``nothing fails under the pending row ffe_lane:slack:hold/*/FF:
  remove the row`` (hold +7.688 ps, setup +4.34 ps); the row was still in
  that checkout's ``signoff/pending``;
- levels: ``ffe_tile: no run of its own has judged this GDS``, since the
  second checkout held no sign-off run of the tile.

Every other check passed (drc, lvs, ir, electrical, clocks, mutants and the
rest). The row was then removed from ``signoff/pending``. This run is not
the top's figure of record: ``lane_route_14`` (the next flow commit, with
the derated tile views) was built beside it.
