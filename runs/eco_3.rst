Repair round on the routed top of lane_route_4, extraction apart
================================================================

The top's ECO stage at ``a04e10f`` (``flow/ffe_lane/eco.tcl`` with
``flow/common/eco.tcl``, 4 threads), run by hand on a copy of the routed
database of ``lane_route_4``. The extraction now runs in a session of its
own (``flow/common/eco_extract.tcl``) and the repair session reads its
SPEF, since extracting in the repair session dropped the router's patches
(``eco_2``: 216,362 violations a third of the way through)::

   eco before slow: setup -81.1 ps, hold 2.5 ps
   eco before fast: setup 225.2 ps, hold -31.2 ps
   eco before: 5 setup and 14 hold endpoints fail, 50 slew and 0 capacitance pins over
   eco: 303 cells changed, 714 nets lose their wires, 826 nets touched
   detailed route: 3,654 violations after the first pass, 426 after the second, then 0
   eco: 0 detailed-route violations
   eco after slow: setup -85.8 ps, hold 30.5 ps
   eco after fast: setup 232.1 ps, hold 8.5 ps
   eco after: 7 setup and 0 hold endpoints fail, 23 slew and 0 capacitance pins over

The round converges now: 0 violations in about 80 minutes (the router's
first pass covers the whole die, 25 minutes of it). Hold is repaired, slew
falls from 50 to 23 pins, and setup on the readback multiplexer gets worse
by 4.7 ps: the resizer times the new buffers' nets on wire-load estimates
(EST-0027) until they are routed, so its repair of long nets is off by tens
of picoseconds. The database was not signed off; it served to prove the
stage.
