Own checks on tile_route_4 and lane_route_14
============================================

``scripts/own_checks.sh`` at ``9609ece``, after the recorded sign-off runs
of both levels (the tile's of ``tile_release_2``, equal to
``tile_route_4``, and ``lane_route_14``), on sign-off's netlists and
parasitics; it ran beside the two release runs (about 56 minutes, most of
it the power simulation)::

   own: scan_shift_tile passed (90 s)
   own: scan_shift_lane passed (531 s)
   own: four_state passed (9 s)
   own: rtl_checks passed (50 s)
   own: cells_tile passed (1 s)
   own: cells_lane passed (3 s)
   own: flat_timing passed (525 s)
   own: power_ratios FAILED
   own: latency passed (0 s)
   own: 8 passed, 1 failed

Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 19 chains of the top with its tiles, 17,233 flops, all on a chain; the tile's chains alike
   * - four-state and RTL checks
     - pass (3 four-state cases, twelve bench runs with the bound checks, 268 readbacks)
   * - cells
     - 212,134 (8 x 24,431 + 16,686); SLVT 23.6% (tile 25.0%, top 7.7%); 97.9% of flops behind clock gates
       (top 95.5%); top utilization 54.9%
   * - flat timing
     - func/SS setup +4.1 ps, hold +27.8 ps; func/FF setup +284.6 ps, hold +8.9 ps;
       shift/SS setup +65.6 ps, hold +29.4 ps; shift/FF setup +276.8 ps, hold +8.9 ps
   * - latency
     - 8 cycles (limit 11)
   * - idle power
     - 6.9% of the workload at TT (6.6% with the memories)
   * - partial-load power
     - 70.12% of the workload at TT, FAIL (66.8% with the memories)

Flat timing passes in all four cases, where ``own_checks_7`` failed setup
at SS by 19.5 ps: the tile's views for the top now carry derated
constraint arcs (``runs/lane_route_14.rst``).

Power
-----

One gate-level simulation of the three windows on the final netlists
(build 769 s, runs 70 s), with sign-off's TT parasitics of both levels::

   power workload   92.776 mW standard cells (clock tree 17.594, clock gates 0.966, flops 21.364, logic 52.891), SRAMs 4.654 mW, activity on 100.0% of 749142 pins, 38,399 ns
   power idle        6.436 mW standard cells (clock tree 4.763, clock gates 0.293, flops 0.491, logic 0.895), 3,184 ns
   power partial    65.059 mW standard cells (clock tree 13.772, clock gates 0.758, flops 14.747, logic 35.820), 4,538 ns
   ratio idle     6.9% at Liberty TT, limit 15%: PASS (6.6% with the SRAMs)
   ratio partial  70.1% at Liberty TT, limit 70%: FAIL (66.8% with the SRAMs)

The same activity at the slow corner (``scripts/power_ratios.sh --source
signoff --liberty-corner SS --saif-from build/power_ratios``, 222 s)::

   power workload   80.407 mW standard cells (leakage 4.167)
   power idle       10.588 mW standard cells (leakage 6.131)
   power partial    58.030 mW standard cells (leakage 5.080)
   ratio idle     13.2%, limit 15%: PASS
   ratio partial  72.2%, limit 70%: FAIL

The memory figures are estimates on their typical-only model.

.. list-table:: Partial-load ratio at TT by run
   :header-rows: 1

   * - Run
     - Workload, mW
     - Partial, mW
     - Ratio
   * - ``lane_route_9`` (``own_checks_6``)
     - 92.765
     - 64.919
     - 69.98%
   * - ``lane_route_11`` (``own_checks_7``)
     - 92.765
     - 65.019
     - 70.09%
   * - ``lane_route_14``
     - 92.776
     - 65.059
     - 70.12%

The tiles' share is unchanged between these runs (the same tile database);
the partial case moves with the top's own cells. The top's 5,005 hold
buffers (1.087 mW in the workload, 0.894 mW in the partial case) and the
ring tree's 320 delay cells (0.865 mW in every case) weigh on every case
alike.
The ratio stays listed in ``signoff/pending``.

Where the partial case's margin could come from was estimated from the
per-instance figures of this run (``build/power_ratios/instances.tsv``)
and the top's netlist. A saving helps the ratio only where the partial
case keeps more than 70% of it. Of the top's hold buffers, the 2,012 that
feed only scan inputs draw 0.325 mW in the workload and 0.222 mW in the
partial case (68%), so removing them all would leave the ratio at 70.13%.
The 1,239 that feed logic inputs draw 0.335 and 0.309 mW, and without them
the ratio would be 70.04%. The ring tree's 320 delay cells draw 0.865 mW
in every case, and at least 45% of that would have to go to reach 70%.
The cheapest delay cell that the library allows was estimated with
``scripts/delay_cells.sh`` (chains of 20 cells on the Liberty tables,
without wires)::

   cell                       SS ps   TT uW   uW/ps  ratio
   BUFx4_ASAP7_75t_L          28.70   2.355  0.0821   1.00
   BUFx2_ASAP7_75t_L          19.75   1.334  0.0675   0.82
   BUFx2_ASAP7_75t_R          26.51   1.274  0.0481   0.59
   BUFx3_ASAP7_75t_R          24.39   1.783  0.0731   0.89
   BUFx4_ASAP7_75t_R          38.48   2.055  0.0534   0.65
   BUFx2_ASAP7_75t_SL         16.14   1.487  0.0921   1.12

Delay lines of ``BUFx2_ASAP7_75t_R`` in place of ``BUFx4_ASAP7_75t_L``
would give the same delay for 59% of the power, a saving of about
0.35 mW in every case. The ratio would then be 70.01%, still over the
limit, so the top was not rebuilt for it.

The tile's tree builder adds 108 dummy loads to each tile to balance its
tree (``CTS-0207``, the instances ``clkload*``): 864 buffers and inverters
that draw 1.491 mW in the workload and 1.110 mW in the partial case (74%).
The tree builder leaves them out with ``-dont_use_dummy_load``.
Without them the ratio would be 70.05%, and with the cheaper delay lines
as well 69.94%. Both need the tile's tree and the top rebuilt and signed
off again, so they are left for a later round, and the margin of 0.06
points would be within the spread of 69.98% to 70.12% that rebuilds of the
top gave.
The tiles carry most of the gap: their clock tree keeps 78% and their flops
73% of the workload's power in the partial case, against 67% for their
logic, and both are fixed by the frozen RTL and the tile's tree.
