Top of the revised RTL on the compact floorplan, first route
============================================================

Run ``lane_route_3``: ``make lane-final NUM_CORES=8`` at ``b31af8c`` (RTL of
``4b624df``, the floorplan of ``lane_floorplan_4`` with a south cell band of
12 rows, the routed tile views of ``tile_route_4``). Synthesis to GDS took
80 minutes, detailed routing 44 of them, and ended with 0 violations. No
sign-off run was made on it, because the clock tree below left setup
misses that the next run mends.

Tree stage::

   cts: 4 memory and 8 tile clock pins taken off the clock net
   clock leaves: 42 buffers for loads over 35 um from their clock buffer
   final |  ... |  -86.557 |  -86.6 |  -427.4 | 11 | u_engine.u_round_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |       0 |     370 |  +0.7% | -142.042 | -4085.061 | u_capture.late_write[0]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route: overflow 0, hold repaired to +20.0 ps (661 buffers), setup
-140.4 ps on 11 endpoints (TNS -996 ps), worst
``u_engine.u_round_gate.u_icg/ENA``.

The worst path starts at the engine's reset copy ``u_engine.control_reset``,
a free register clocked 743 ps after the clock port at SS, and ends at the
enable of a clock gate clocked at 324 ps. The free registers' tree begins
with a chain of seven BUFx8 delay buffers (``delaybuf_37`` to ``43``, about
170 ps at SS) that the tree builder put there to balance it against the
clock gates' subtrees; on the built tree the free registers' mean arrival
was 556.3 ps at SS against 424.2 ps for the gated registers. The same skew
makes the scan paths from gated into free registers miss hold by up to
217 ps at FF (``u_engine.sample_rows[6]`` into ``u_capture.late_write[0]``
through its scan input).

Fix (``flow/ffe_lane/post_cts.tcl``, commit ``937d07d``): after the tree is
built, delay buffers whose fan-out holds no clock gate are taken out, those
with the most registers below them first, while the free registers' mean
arrival stays more than half a buffer (12 ps) after the gated registers'.
On this run's placement the tree stage then read::

   cts: free registers at 556.3 ps, gated registers at 424.2 ps (SS mean)
   cts: 5 delay buffers taken from the free registers' tree, free at 428.6 ps, gated at 425.1 ps
   final |  ... |   15.335 |   0.0 |   0.0 |  0 | u_feeder.g_group\[5\].u_retime_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 2803 hold buffers.
   final |       0 |    2803 |  +0.7% |  20.003 |   0.000 | u_engine.g_correlate[0].count[3][18]$_SDFFCE_PN0P_/SI

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, SS setup, FF hold)
     - lane_route_3
     - with the trim
   * - setup
     - -86.6 ps, 11 endpoints
     - +15.3 ps
   * - hold after repair
     - -142.0 ps (repair stopped)
     - +20.0 ps

The next run (``lane_route_4``) starts from the tree stage with the trim.
The figures rest on the memory's typical-only timing view and are estimates.
