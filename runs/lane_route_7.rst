Top with port clock alignment and a 40% slew margin, stopped at global route
============================================================================

Run ``lane_route_7``: ``make lane-final NUM_CORES=8`` at ``d1adeed``, then
again from the tree stage at ``88fed7b``: the readback select to result
paths given two periods, the memories' leaf buffers taken out, the port
registers aligned to the mean arrival after the tree
(``flow/ffe_lane/port_clocks.tcl``), and a slew margin of 40%.

Tree stage::

   cts: 4 leaf buffers taken off the memory clock pins
   cts: 293 port registers of clk behind 21 clock pins
   cts: port clocks round 0, mean 438.6 ps, worst 161.8 ps from it, 15 pins changed
   cts: port clocks round 8, mean 443.3 ps, worst 19.5 ps from it, 0 pins changed
   cts: port clocks aligned with 17 delay buffers and 30 pins moved up the tree, 17 nets without the tree's non-default rule
   setup +27.5 ps; hold from -281.6 ps over 2,524 endpoints to -150.5 ps at u_crossing.freeze_pending[1]/SI (RSZ-0064)

The alignment met its window. Hold did not: the free registers' tree of
this synthesis and placement hangs a south-band register
(``u_feeder.sample_valid``, at 135 um, 3 um) on the leaf net of
``clkbuf_3_2__f_clk_regs`` in the west band's upper corner (5 um, 117 um)
through two long-wire buffers, and that net's other registers (among them
``u_crossing.freeze_pending[1]``) were clocked at 498.6 ps at FF against
213.2 ps in ``lane_route_6``, so hold repair ran out at -150 ps. The same
branch, with the same buffers, is in the tree of ``lane_route_8``, which
does not call the alignment, so the tree builder made it, not the
alignment.

Global route: the full route ended without overflow. The repair at 40%
found 248 slew misses and inserted 207 buffers (22 in ``lane_route_6`` at
25%), legalization moved cells up to 117 um, and the incremental route
after it congested: GRT-0232, then the router took the tree's non-default
rule off one feeder clock net after another, a few minutes each. The first
attempt was stopped after 18 minutes; the second, with overflow allowed
(``-allow_congestion``) and the moved nets without the non-default rule, did
the same and was stopped after 10. No database came out of the stage.

The flow no longer calls the alignment (``6a4f932``), since no run with it
reached routing; the slew margin is back at 25%.
