Routed trial of cheaper delay lines and a lower tree target
===========================================================

Run ``lane_power_trial_1``: the top of ``lane_route_14`` built again from
its placement in a scratch copy of the build folder at ``402065d``, with
the tree stage of ``ring_tree_trials_2``'s best case and the flow
otherwise unchanged::

   make lane-final NUM_CORES=8 TILE_CLOCK_LEAD=40 RING_TREE_DELAY_CELL=BUFx2_ASAP7_75t_R
   scripts/power_ratios.sh --source flow --out build/power_trial --jobs 8

The flow's own parasitics gave the same power as sign-off's on
``lane_route_11`` (``own_checks_7``), so the figures compare with
``own_checks_8``. No sign-off run, flat timing or other own check was made
on this database.

::

   ring tree: 267 delay buffers in 36 delay lines
   eco before slow: setup -35.1 ps, hold 8.8 ps
   eco after slow: setup 21.8 ps, hold 17.7 ps
   eco after fast: setup 278.8 ps, hold 11.9 ps
   eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   [INFO DRT-0199]   Number of violations = 2.
   power workload   92.245 mW standard cells (clock tree 17.185, clock gates 0.965, flops 21.356, logic 52.784)
   power partial    64.540 mW standard cells (clock tree 13.364, clock gates 0.758, flops 14.738, logic 35.738)
   ratio idle     6.5% of the workload's standard-cell power at Liberty TT, SPEF flow, limit 15%: PASS (6.2% with the SRAMs)
   ratio partial  70.0% of the workload's standard-cell power at Liberty TT, SPEF flow, limit 70%: PASS (66.6% with the SRAMs)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_route_14``
     - ``lane_power_trial_1``
   * - delay cells
     - 320 ``BUFx4_ASAP7_75t_L``
     - 267 ``BUFx2_ASAP7_75t_R``
   * - hold buffers
     - 5,005
     - 4,607
   * - setup at SS, hold at FF (ECO stage)
     - sign-off +10.3 ps, +8.9 ps
     - +21.8 ps, +11.9 ps (flow's figures)
   * - workload, partial, mW
     - 92.776, 65.059
     - 92.245, 64.540
   * - partial-load ratio at TT
     - 70.12%
     - 69.97%

Sign-off of the trial's database
--------------------------------

The signoff command was run on this database afterwards, in a scratch
worktree of ``404fb23`` with ``TILE_CLOCK_LEAD = 40`` (``signoff run
signoff/ffe_lane.toml``, 11 minutes)::

   PASS  slack        36 of 36 items passed, 57 s
   PASS  electrical   13 of 13 items passed, 56 s
   PASS  power        4 of 4 items passed, 183 s
   FAIL  routing      5 of 6 items passed, 203 s
           fail rules/Metal_Spacing/M3: 1 in .../signoff/ffe_lane/routing/violations.txt: VSS and _01005_ at 0.893 68.040 um
   PASS  drc          3 of 3 items passed, 673 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ffe_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       24 of 25 items passed, 0 s
           fail power_mw: 28.451, recorded as 111.33 (within 2.23)
   SIGNOFF FAIL ffe_lane (not signed off): 26 passed; failed: routing, levels, record

Timing passed at every corner in both modes. The routing check failed on
the M3 spacing that the ECO round's clean-up left (a signal net beside a
VSS strap at the west edge). The levels and record failures come from the
scratch folder, which held no sign-off run of the tile, so that the top's
power summed its own cells only.

The partial case comes under its limit by 0.03 points, with 0.531 mW less
in the workload and 0.519 mW less in the partial case. The lower target
made one setup path fail by 35.1 ps at SS before the ECO round, which its
repair closed, and the round's detailed route ended with 2 violations. The
flow is not changed on this trial alone. Taking it up needs the
settings committed, a full rebuild, sign-off of the top, flat timing and
the own checks, and the margin is smaller than the spread between earlier
rebuilds of the top.
