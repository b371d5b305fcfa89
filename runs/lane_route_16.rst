Top routed with the bounded clock plan
======================================

Run ``lane_route_16``: ``make lane-final NUM_CORES=6`` at ``51bd02f`` in
the top's own worktree, whose build folder held ``full_build_2``. The
change of ``flow/ffe_lane/config.mk`` (the delay cell) reran the top from
synthesis. Synthesis, floorplan and placement gave the same placement as
before (the tree stage repeated ``clock_plan_2``'s last trial line for
line). The tile was not rebuilt.

Cause
-----

Release 1.1's top carried 4,625 hold buffers, 28.6% of its cells, and its
``clk`` registers spanned 117.4 ps at SS at the tree stage
(``clock_plan_1``). The clock plan of the specification bounds the range
at 50 ps at SS and FF, splits clock gates whose own tree spreads their
registers, hangs each memory on its feeding gate's line 30 ps ahead,
orders the scan chains after the tree, and repairs scan links within one
leaf net to 5 ps. ``clock_plan_2`` records the trials that shaped it.

Stages
------

::

   ring tree: 112 branches in 36 groups: 85 clock gates (7 split into 37 more), 23 clusters of 98 free registers, 4 memories
   ring tree: round 4, target 437.4 ps, branches from -10.3 to +9.7 ps of their targets, registers' mean +0.4 ps, 0 to change, 20.8 ps a delay buffer
   ring tree: 358 delay buffers in 36 delay lines
   scan order: scan_in[16] to scan_out[16] through 1084 flops, 941 links within a leaf net, 60 of the other 142 to a later register at FF (at most 4.9 ps)
   scan order: scan_in[17] to scan_out[17] through 1084 flops, 1014 links within a leaf net, 32 of the other 69 to a later register at FF (at most 4.4 ps)
   scan order: scan_in[18] to scan_out[18] through 385 flops, 338 links within a leaf net, 21 of the other 46 to a later register at FF (at most 5.4 ps)
   cts: before repair: hold endpoints under 20 ps: tile pins 0 (0 below zero), memory pins 77 (14 below zero, worst -11.5 ps), scan links within a leaf net 1201 (0 below zero, worst 14.4 ps), other scan inputs 198 (33 below zero, worst -37.4 ps), logic 555 (275 below zero, worst -49.9 ps)
   [INFO RSZ-0032] Inserted 1744 hold buffers.
   grt: before repair: hold endpoints under 20 ps: tile pins 0 (0 below zero), memory pins 17 (3 below zero, worst -2.0 ps), scan links within a leaf net 1123 (0 below zero, worst 14.6 ps), other scan inputs 6 (0 below zero, worst 18.3 ps), logic 12 (0 below zero, worst 15.2 ps)
   [INFO RSZ-0032] Inserted 42 hold buffers.
   global route: no overflow, total usage 15.23% (16.15% in lane_route_14), setup after repair +7.2 ps
   detailed route: 0 violations
   eco before slow: setup 0.3 ps, hold 31.3 ps
   eco before fast: setup 309.0 ps, hold 8.3 ps
   eco before: 0 setup and 0 hold endpoints fail, 2 slew and 0 capacitance pins over
   eco: 327 cells changed, 593 nets lose their wires, 656 nets touched

The routed top met setup and hold before the ECO round on the flow's
extraction, with no hold endpoint to repair. The round ran for two slew
pins, repaired them with its 30% slew margin and routed the die afresh.

The chains hold 1,084, 1,084 and 385 flops, as before. The scan links
within a leaf net start between 10 and 20 ps of hold slack at FF and take
no hold buffer at the 5 ps margin. Of the links between clusters, 113
run to a later cluster at FF, none by more than 5.4 ps.

Hold buffers
------------

``scripts/measure_cells.sh build/ffe_lane/route/5_route.odb
build/ffe_tile/final/6_final.odb`` (the ECO round adds no hold buffer)::

   ffe_lane: 1786 hold buffers (13.4% of cells): 0 to tile pins, 45 to memory pins, 0 to ports, 1492 to logic, 249 to scan inputs alone
   ffe_lane: 13292 cells (SLVT 1246, RVT 7097, LVT 4949), 2553 flops, 99 clock gates, cell area 1947.5 um2
   FAIL utilization_ffe_lane: 48.5%, window 49 to 60%

The top loses 2,839 hold buffers and 220 um2 of cell area, so its own cells
fill 48.5% of its rows, under the own check's floor of 49% (52% less
3 points). The regions were sized for the earlier cell count; ``make
lane-check`` on the placed top still passes (8 of 8), since it bounds
each region from above. Shrinking the regions is a floorplan change and
was not made here.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_build_2``
     - ``lane_route_16``
   * - range of the top's ``clk`` registers at the tree stage, SS and FF
     - 117.4 ps, not measured (``clock_plan_1``)
     - 23.7 ps, 44.4 ps
   * - hold buffers: tree stage, global route, ECO round
     - 4,175, 148, 302
     - 1,744, 42, 0
   * - hold buffers in the routed top
     - 4,625
     - 1,786
   * - of them to tile pins, memory pins, logic, scan inputs alone
     - 5, 170, 2,379, 2,071
     - 0, 45, 1,492, 249
   * - top cells, cell area
     - 16,172, 2,167.3 um2
     - 13,292, 1,947.5 um2 (routed, before the ECO round)
   * - top utilization of its rows (own check 49 to 60%)
     - 53.7%
     - 48.5%, under the window
   * - delay cells
     - 238 ``BUFx2_ASAP7_75t_R``
     - 358 ``BUFx2_ASAP7_75t_L`` in lines and 112 taps
   * - setup at SS, hold at FF before the ECO round (flow's extraction)
     - -6.1 ps, -9.3 ps
     - +0.3 ps, +8.3 ps

ECO round
---------

The round's fresh route along the guides ended its fifth pass at 2
violations; its clean-up rounds read::

   [INFO DRT-0199]   Number of violations = 4188.
   [INFO DRT-0199]   Number of violations = 2.
   eco: clean-up 1: 2 violations, 2 of their nets lose their wires and are routed again
   eco: clean-up 2: 4 violations, 2 of their nets lose their wires and are routed again
   eco: clean-up 3: 6 violations, 2 of their nets lose their wires and are routed again

Each clean-up round reroutes the whole die to its third pass and took
about 26 minutes on 6 threads. The third round was still running when
this record was written.

Unchecked
---------

Not run on this top: the ECO round's end and the final stage, sign-off
(``signoff run signoff/ffe_lane.toml --only timing`` included), flat
timing and its clock range, the scan shift simulation of the reordered
chains, the power ratios and the own checks. The tile's ``signoff run
signoff/ffe_tile.toml --only timing --out build/signoff_tile_timing -j 1``
ran for flat timing's tile SPEF: ``SIGNOFF PARTIAL ffe_tile``, 8 passed,
setup +22.7 ps, hold +6.2 ps. The routed figures above are the flow's
own, on the route stage's database, and the memory figures are
estimates. The utilization of the top's rows (48.5%) fails the own
check's window.
