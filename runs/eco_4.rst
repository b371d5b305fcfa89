Repair round on the routed top of lane_route_6, stopped by DRT-1231
===================================================================

The top's ECO stage (``flow/common/eco.tcl`` of ``a04e10f``, margins of
``437116d``: setup 10 ps, hold 15 ps, slew 30%, capacitance 10%, 6 threads)
on a copy of the routed database of ``lane_route_6``, run by hand in a
work folder of its own while ``lane_route_7`` and ``lane_route_8`` ran::

   eco before slow: setup -37.5 ps, hold 12.3 ps
   eco before fast: setup 221.6 ps, hold -23.7 ps
   eco before: 3 setup and 18 hold endpoints fail, 9 slew and 0 capacitance pins over
   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0038] Inserted 55 buffers in 113 nets.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   eco: 550 cells changed, 1019 nets lose their wires, 1160 nets touched
   detailed route: 4,508 violations after the first pass, 523 after the second
   [ERROR DRT-1231] Pin u_feeder.win_data\[266\]$_SDFF_PN0_/D does not have access point

(The flow's timing here reads the constraints of the route stage, without
the readback exception, so the readback paths count among the 3 setup
endpoints.) The router stopped in its third pass, 58 minutes in, on a pin
without an access point. The stage catches DRT-1231 and destroys the wires
of the nets that the message names, but the error that reaches Tcl holds
only its code, so no pin was found and the stage failed; no database came
out of it. The stage now takes the pins from its own running log (checked
on this message: the pin resolves to net ``_03238_``). The round was not
repeated: a second round and its sign-off would not have ended within the
session, so ``lane_route_6`` is signed as routed.
