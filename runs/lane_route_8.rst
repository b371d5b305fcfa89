Top without the port clock alignment, stopped after the tree stage
==================================================================

Run ``lane_route_8``: ``make lane-final NUM_CORES=8`` at ``6a4f932``: the
flow of ``lane_route_6`` with the readback select to result paths given two
periods, the memories' leaf buffers taken out, overflow allowed in the
incremental global routes, and a slew margin of 25%. Tree stage::

   cts: free registers at 582.8 ps, gated registers at 426.6 ps (SS mean)
   cts: 6 delay buffers taken from the free registers' tree, free at 430.9 ps, gated at 427.3 ps
   cts: 4 leaf buffers taken off the memory clock pins
   setup +24.1 ps; hold -197.0 ps at u_crossing.freeze_pending[1]/SI after repair (RSZ-0064)

The tree builder hung ``u_feeder.sample_valid`` in the south band (119 um,
3.5 um) on the leaf net of ``clkbuf_3_2__f_clk_regs`` in the west band's
upper corner (5 um, 117 um), through a long-wire buffer, as in
``lane_route_7``; the registers of that leaf net came out far later than
the rest and hold repair gave up. The tree of ``lane_route_6``, from the
placement before the readback exception, had no such branch. The run was
stopped in global route, so that the remaining time went to the repair
round on ``lane_route_6`` and its sign-off.
