Top with the tile trunk's delay buffers dropped, stopped at global route
========================================================================

Run ``lane_route_5``: ``make lane-final NUM_CORES=8`` at ``3cdbdd9``
(``TILE_TRUNK_DELAY`` 0, otherwise the flow of ``lane_route_4``), in a
separate work tree. Synthesis to the tree stage ran first; the global route
stage then stopped::

   tree stage: 5 delay buffers taken from the free registers' tree, free at 428.6 ps, gated at 425.1 ps (SS)
   tree stage: setup -4.3 ps (u_feeder.g_group[5].u_retime_gate.u_icg/ENA), hold +20.0 ps after 2,805 hold buffers
   global route: overflow 0 (20.7% of the tracks used), then 22 buffers on 35 slew misses
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental global route after the slew repair ended with overflow,
where the full route before it had none; the earlier congestion reports of
the same stage put the free registers' clock net ``clknet_1_1_0_clk_regs``
(a non-default rule of double width and spacing) across the tile row,
where the horizontal capacity is 0. No database came out of the stage. The
next run (``lane_route_6``) put clock nets on M4 to M7 and passed the same
step.
