Top ECO round of the bounded clock plan on 8 threads
====================================================

Run ``lane_route_17``: ``make lane-final NUM_CORES=8`` at ``2dd0974`` in
the top's own worktree, on the routed database of ``lane_route_16``. Only
the ECO round's thread count changed, back to 8 as in release 1.1, so the
ECO and final stages ran again.

Cause
-----

In ``lane_route_16`` the round ran on 6 threads and ended its three
clean-up routes at 2, 4 and 6 violations. The round of release 1.1
(``full_build_2``) ran on 8 and ended clean.

What the round did
------------------

The round's repairs changed 327 cells for two slew pins (30% margin), and
the round then routes the whole die afresh along its guides. Violations
after each pass::

   fresh route (passes 0 to 4):  4188, 416, 239, 9, 2
   clean-up 1 (2 nets rerouted): 7, 4, 4
   clean-up 2 (2 nets rerouted): 9, 6, 6
   clean-up 3 (2 nets rerouted): 11, 8, 8

The remaining violations are metal spacing on M2 and M4 and one cut
spacing on V4. On 8 threads the round takes the same course as on 6: each
clean-up route frees the wires of the two nets that the report names and
routes the die again for three passes, and its first pass over the die
(8 to 12 minutes) leaves more violations than it cleared. The fresh route
itself went from 9 to 2 violations in its last two passes, which took
under 10 seconds.

The round ends with 8 violations in the routed database, so the routing
and DRC checks of sign-off would fail on it. After the round, timing on the
flow's extraction reads setup +3.9 ps at SS and hold +7.4 ps at FF; the
setup mend takes ``wire2905`` in front of
``u_capture.u_result_gate.u_icg/ENA`` to SLVT (+3.9 to +11.0 ps), and no
hold endpoint lies under 3 ps.

Sign-off timing
---------------

``signoff run signoff/ffe_lane.toml --only timing --out
build/signoff_top_timing -j 6`` on the final database (release 1.1's tile
views; 2 minutes) passes its 8 groups::

   figures: period_ns=1 setup_slack_ns=0.011016 hold_slack_ns=0.007391 timed_endpoints=13154 exceptions=12 excepted_endpoints=824 max_delays_ns=1 multicycles=3

.. list-table:: The top against release 1.1 (``full_build_2``)
   :header-rows: 1

   * - Figure
     - ``full_build_2``
     - ``lane_route_17``
   * - setup at SS (shift mode)
     - +10.4 ps
     - +11.0 ps (+91.7 ps)
   * - hold at FF, at TT
     - +14.7 ps, +11.9 ps
     - +7.4 ps, +21.1 ps
   * - port skew
     - 40.2 ps
     - 36.7 ps
   * - clock slew at TT (limit 60 ps)
     - 39.1 ps
     - 50.2 ps
   * - hold buffers (bound 2,000)
     - 4,625
     - 1,786
   * - the top's cells, SLVT share
     - 16,172, 7.9%
     - 13,355, 9.4%
   * - utilization of the top's rows (own check 49 to 60%)
     - 53.7%
     - 48.6%, FAIL
   * - detailed-route violations after the ECO round
     - 0
     - 8

``scripts/measure_cells.sh`` on this top with the tile of
``tile_threshold_2`` gives 207,739 cells in the macro, 4.2% SLVT and
97.9% of flops behind clock gates.

Flat timing
-----------

``scripts/flat_timing.sh`` on this top's sign-off netlist and parasitics
with the tile of ``tile_threshold_2`` (4 sessions, 6 minutes) passes in
both modes at both corners. Its first run stopped every session with no
verdict on a fault of the new range check, which is fixed at
``f47e990``::

   flat func/SS: setup WNS 11.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat func/FF: hold WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat shift/FF: hold WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat func/SS: clock arrival clk top              2168 pins, min   378.9 max   425.6 mean   399.6 ps
   flat func/SS: clock arrival range clk top 46.7 ps, bound 50 ps
   flat func/SS: clock arrival clk tiles           14680 pins, min   405.7 max   480.2 mean   421.4 ps
   flat func/FF: clock arrival clk top              2168 pins, min   215.2 max   258.0 mean   234.4 ps
   flat func/FF: clock arrival range clk top 42.7 ps, bound 50 ps
   flat func/FF: clock arrival clk tiles           14680 pins, min   247.0 max   300.9 mean   258.9 ps

The top's ``clk`` registers span 46.7 ps at SS and 42.7 ps at FF routed
(100.3 ps at SS in ``own_checks_9``). The tiles' registers are clocked
6.1 to 80.6 ps after the top's mean at SS and 12.6 to 66.5 ps after it at
FF, 21.8 and 24.5 ps on average. The worst hold across the boundary is
+5.8 ps at FF from ``u_engine.upd_dir[61]`` to ``u_tile_7/beat_dir[5]``,
and from the tiles into the top +41.0 ps at SS. Flat hold in the shift mode
is +5.8 ps at FF, against +1.1 ps in ``own_checks_9``.

Diagnosis and next step
-----------------------

The clean-up rounds do not converge on this database, on 6 or on 8
threads. The fresh route's own later passes are cheap and were still
converging when it stopped at pass 5. The next trial is a fresh route of
more passes (with the peak memory watched, since the router's stubborn
tiles pass grew past 33 GB in ``lane_route_11``), or a clean-up that
reroutes only the named nets inside a window around their violations.
