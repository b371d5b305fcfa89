Threshold flavours in the tile's ECO stage, every cell with room
================================================================

Run ``tile_threshold_2``: the tile's ECO, final and view stages run again
on the routed tile of release 1.1 (``full_build_2``) with the threshold
step as the flow now has it, then the tile's sign-off timing and both power
runs on the new tile netlist with release 1.1's top netlist and
parasitics::

   make tile-final tile-views NUM_CORES=4                       (ECO 24 minutes, final and views 5)
   signoff run signoff/ffe_tile.toml --only timing --out build/signoff_tile_fair -j 4      (4 minutes)
   scripts/power_ratios.sh --tile-netlist TILE.v --tile-spef TT.spef \
     --lane-netlist LANE.v --lane-spef LANE_TT.spef --out build/power_fair --jobs 5        (35 minutes)
   scripts/power_ratios.sh --liberty-corner SS --saif-from build/power_fair \
     --tile-netlist TILE.v --tile-spef SS.spef --lane-netlist LANE.v --lane-spef LANE_SS.spef \
     --out build/power_fair_ss --jobs 5                                                    (6 minutes)

``TILE.v`` and its SPEF files come from that sign-off run, ``LANE.v`` and
its SPEF files from release 1.1's top sign-off run. The figures hold for the
top as released, not for a rebuilt macro.

Why the step takes every cell
-----------------------------

``tile_threshold_1`` left 2,842 cells a tile in their fast flavours because
the partial load holds them still (the products of taps 7 to 10, the error
and update logic), and read 69.95% at SS. Those cells have the same setup
room as the rest, and a slower flavour lowers their leakage in every case
and their internal power whenever they run. Keeping them fast would hold
the full load's power up only to keep the ratio down, so the flow does not
take that rule: every cell and flop with 25 ps of setup room is a
candidate, with the other exclusions of ``tile_threshold_1`` (clock nets,
the cells that the tile's ports reach, the flops beside the port budgets'
reference register).

::

   eco threshold: 9368 cells with room; left as they are: 331 clock, 540 ports, 0 no room
   eco threshold: 9368 cells tried in 947 s, swapped: L_to_R 1579, SL_to_R 4635, flop L_to_R 465, SL_to_L 541; 36 given back on the full update, 7184 kept
   eco threshold_after slow: setup 25.0 ps, hold 16.6 ps
   eco threshold_after fast: setup 144.6 ps, hold 5.2 ps

Results
-------

The tile's sign-off timing passes (8 groups) with setup +22.7 ps and hold
+6.3 ps, as in release 1.1. The tile has 933 SLVT cells of 24,298 (3.8%,
from 25.1%), 20,703 RVT and 2,662 LVT (``scripts/measure_cells.sh``).

.. list-table:: Standard-cell power, mW, release 1.1 (``own_checks_9``, ``power_ss_1``) against ``tile_threshold_2``
   :header-rows: 1

   * - Class
     - TT workload
     - TT partial
     - SS workload
     - SS partial
   * - clock tree
     - 14.774, 14.754
     - 11.384, 11.369
     - 12.012, 11.998
     - 9.286, 9.275
   * - clock gates
     - 0.967, 0.967
     - 0.759, 0.759
     - 0.765, 0.765
     - 0.605, 0.605
   * - flops
     - 21.343, 21.165
     - 14.731, 14.600
     - 17.795, 17.414
     - 12.419, 12.118
   * - logic
     - 52.719, 49.443
     - 35.675, 33.384
     - 47.393, 40.048
     - 33.631, 27.463
   * - leakage (in the rows above)
     - 0.622, 0.175
     - 0.765, 0.208
     - 4.146, 1.413
     - 5.045, 1.668
   * - all standard cells
     - 89.702, 86.325
     - 62.545, 60.068
     - 77.846, 70.273
     - 55.985, 49.488

::

   ratio idle     5.3% of the workload's standard-cell power at Liberty TT, SPEF given, limit 15%: PASS
   ratio partial  69.6% of the workload's standard-cell power at Liberty TT, SPEF given, limit 70%: PASS
   ratio idle     7.7% of the workload's standard-cell power at Liberty SS, SPEF given, limit 15%: PASS
   ratio partial  70.4% of the workload's standard-cell power at Liberty SS, SPEF given, limit 70%: FAIL

The step takes 9.7% of the workload's standard-cell power away at SS and
3.8% at TT, and two thirds of the leakage in every case. The partial-load
ratio falls from 71.92% to 70.42% at SS and from 69.73% to 69.58% at TT,
so the slow corner stays over the limit. Without leakage the SS figures give
(49.488 - 1.668) / (70.273 - 1.413) = 69.4%: what is left over the limit is
the leakage that remains, which is larger in the partial case than in the
workload, and the dynamic power that the partial case spends in every case
(the clock tree above the gates, the slicers, the window path's hold
buffers).

Not run: the top built on the new tile views, flat timing and the rest of
sign-off. The views written from this database move by at most 0.33 ps
against release 1.1's (``tile_threshold_1``).
