Threshold flavours in the tile's ECO stage
==========================================

Run ``tile_threshold_1``: the tile's ECO and final stages run again on the
routed tile of release 1.1 (``full_build_2``) with the threshold step of
``b490625`` (``flow/common/eco.tcl``, set by ``flow/ffe_tile/eco.tcl``),
then the tile's sign-off timing and both power runs on the new tile netlist
with release 1.1's top netlist and parasitics::

   make tile-eco NUM_CORES=6; make tile-final NUM_CORES=6           (16 and 2 minutes)
   signoff run signoff/ffe_tile.toml --only timing --out build/signoff_tile_timing_a1 -j 6   (3 minutes)
   scripts/power_ratios.sh --tile-netlist TILE.v --tile-spef TT.spef --out build/power_a1 --jobs 6   (31 minutes)
   scripts/power_ratios.sh --liberty-corner SS --saif-from build/power_a1 \
     --tile-netlist TILE.v --tile-spef SS.spef --out build/power_a1_ss --jobs 6                   (6 minutes)

``TILE.v`` and the SPEF files are the netlist and parasitics of that sign-off
run. The top is release 1.1's, so the figures hold for the top as released
and are not a rebuilt macro.

Cause
-----

At the slow corner the cells leak 4.1 mW in the workload and 5.0 mW in the
partial case (``power_ss_1``), and 79% of the idle case's leakage sits in the
tiles' SLVT logic. The trial ``leakage_1`` swapped every cell with room and
lowered the workload's logic power more than the partial case's, because a
slower flavour also has lower internal power and much of the swapped logic
(the products of taps 7 to 10, the error and update logic) runs only in the
workload. Per instance, the cells of that trial whose partial-case power is at
least 30% of their workload power would have given 69.7% at SS on their own.

Method
------

The step runs at the end of the ECO round. A cell with a slower flavour is a
candidate unless it is on a clock net, in the fan-in of an output or the
fan-out of an input other than ``scan_en``, or a flop on the clock net of the
port budgets' reference register. Flops take part, their D and QN paths held
to the same room. The timer propagates activity twice: once with
configuration, reset, scan and the integrators held still, and once more with
the partial load's pins held as well (tap enables 7 to 10 low, freeze high, no
update beat). A cell whose output then toggles at less than half its
full-load rate keeps its flavour. Each remaining cell takes RVT, or else LVT,
if every path through it and its input drivers keeps 25 ps of setup slack or
its slack before, hold keeps its slack or the worst plus 12 ps, and no pin
comes over 288 ps of slew. After a full timing update, swaps on any path under
its bound are undone.

::

   eco threshold: 6526 cells with room; left as they are: 331 clock, 540 ports, 0 no room, 2842 held still
   eco threshold: 6526 cells tried in 756 s, swapped: L_to_R 1203, flop L_to_R 385, SL_to_R 3123, SL_to_L 295; 36 given back on the full update, 4970 kept
   eco threshold_after slow: setup 25.0 ps, hold 16.6 ps
   eco threshold_after fast: setup 144.6 ps, hold 5.2 ps

The flavours share their layout, so no wire moves and the routed database is
kept otherwise as it was.

Results
-------

Sign-off timing of the tile passes (8 groups), with setup +22.7 ps and hold
+6.2 ps as in release 1.1, port skew 41.6 ps at SS and clock slew 36.1 ps at
TT. The tile's SLVT share falls from 25.1% to 11.1% (2,691 of 24,298 cells),
the macro's from 23.7% to 10.8% (``scripts/measure_cells.sh``).

.. list-table:: Standard-cell power, mW, release 1.1 (``own_checks_9``, ``power_ss_1``) and ``tile_threshold_1``
   :header-rows: 1

   * - Class
     - TT workload
     - TT partial
     - SS workload
     - SS partial
   * - clock tree
     - 14.774, 14.759
     - 11.384, 11.369
     - 12.012, 12.001
     - 9.286, 9.275
   * - clock gates
     - 0.967, 0.967
     - 0.759, 0.759
     - 0.765, 0.765
     - 0.605, 0.605
   * - flops
     - 21.343, 21.205
     - 14.731, 14.602
     - 17.795, 17.498
     - 12.419, 12.133
   * - logic
     - 52.719, 50.473
     - 35.675, 33.611
     - 47.393, 42.411
     - 33.631, 28.826
   * - all standard cells
     - 89.702, 87.378
     - 62.545, 60.296
     - 77.846, 72.711
     - 55.985, 50.860
   * - partial / workload
     - 69.73%, 69.01%
     -
     - 71.92%, 69.95%
     -

.. list-table:: Leakage, mW
   :header-rows: 1

   * - Case
     - TT before, after
     - SS before, after
   * - workload
     - 0.622, 0.328
     - 4.146, 2.341
   * - idle
     - 0.922, 0.471
     - 6.087, 3.330
   * - partial
     - 0.765, 0.436
     - 5.045, 3.040

::

   ratio idle     5.5% of the workload's standard-cell power at Liberty TT, SPEF given, limit 15%: PASS
   ratio partial  69.0% of the workload's standard-cell power at Liberty TT, SPEF given, limit 70%: PASS
   ratio idle     9.4% of the workload's standard-cell power at Liberty SS, SPEF given, limit 15%: PASS
   ratio partial  69.9% of the workload's standard-cell power at Liberty SS, SPEF given, limit 70%: PASS

The partial case is under the limit at SS by 0.05 points (69.95%), which is
less than the 0.14 points by which rebuilds of the top have moved the ratio
before. The workload's own power falls at both corners.

Failed and unchecked
--------------------

Four runs of the stage stopped before this one. OpenSTA's activity
propagation ignores case analysis, so the first held the partial case by case
analysis and found no cell held still; the case is now given as pin and port
activities. Reading the paths of two searches together crashed the session,
since each search frees the paths of the one before. Twice the full update
read the worst hold 0.05 ps under its value before the swaps, from flops on
the clock net of the port budgets' reference register; those flops are now
left as they are.

The tile's views were written again from this database (``make tile-views``,
2 minutes). Their arcs move by at most 0.33 ps at the slow corner, 0.22 ps at
the typical and 0.06 ps at the fast one, and the slow view's
``max_clock_tree_path`` stays at 280.7 ps, since the step keeps the cells
that the ports reach. Not run: the top built on these views, flat timing and
the rest of sign-off on this tile.

Outcome
-------

The flow does not keep the rule that leaves cells that the partial load
holds still in their fast flavours: it holds the full load's power and
every case's leakage up only to keep the ratio down. ``tile_threshold_2``
runs the step on every cell with room and reads 70.42% at SS.
