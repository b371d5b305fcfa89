Tree-stage trials of the top's clock plan
=========================================

Run ``clock_plan_2``: ``make lane-cts NUM_CORES=6`` on the placement of
``full_build_2`` (the stages up to placement unchanged), with the ring tree
of the specification's clock plan as it was written and then mended, up
to ``6c6c860``; the last trial also with ``RING_TREE_DELAY_CELL`` on the
command line. Figures are at the tree stage, on placement estimates,
read by ``scripts/clock_spread.tcl`` (``make lane-clock-spread``) and
``scripts/measure_cells.sh``. Memory figures are estimates.

First trials
------------

With every branch hung straight on its line and all branches moved in each
round, the first trial put a memory on the line of the branch with the most
registers feeding it. For ``g_ram[2]`` that was the crossing's
``u_select_gate`` in the west band, 10 of 52 registers, since the parts of
the split result gate were counted apart. Its clock wire then ran across the
die from a west trunk net::

   ring tree: latest branch without delay buffers 613.9 ps (u_engine.g_beat\[0\].u_gate.u_icg, 8 registers), tile clock pins at 375.4 ps (6 delay buffers added to their trunk)
   Net ring_trunk_west_3_net  Wire capacitance: 72.6  ... ring_memory_110/A (316, 97)
   ring tree: round 11, branches from -133.2 to +109.9 ps of their targets, ... 62 to change
   ring tree: 2168 registers from 499.2 to 760.3 ps at SS, a range of 261.1 ps

The parts of a split gate now count as one gate, and the memory takes the
part nearest to it. The second trial moved only the worst branch of each
line in a round and still swung between two states, because a
``BUFx2_ASAP7_75t_R`` on a line drove the wires of every branch that
tapped it::

   ring tree: latest branch without delay buffers 509.3 ps
   debug: u_capture.u_sign_gate.u_icg group 1 1 0 from 10 to 7, error +113.0, arrival 622.2, line of 10 cells: 139 164 189 215 240 265 292 389 454 520
   ring tree: round 39, target 509.3 ps, branches from -73.9 to +113.0 ps of their targets, ... 12 to change

Each branch now takes the line through a delay cell of its own at the
line's point, so that the lines see only those cells' inputs. The latest
branch without delay came to 446.3 ps (443.1 ps in ``full_build_2``), and
the rounds settled in four once a branch that would return to a count
already tried kept the better one. The tiles' term (437.4 ps) was then
8.9 ps before the target, one trunk buffer was added and moved it 51 ps
later, so the tiles' registers ran 42 ps after the top's and 135 tile pins
lay under the hold margin, 9 below zero. A tile trunk buffer is now kept
only where it brings the tiles' term nearer the target.

Built tree and the delay cell
-----------------------------

::

   ring tree: u_capture.u_result_gate.u_icg split into 11 for a spread of 50.3 ps over 96 registers
   ring tree: u_feeder.g_group\[1\].u_order_gate.u_icg split into 7 for a spread of 46.0 ps over 28 registers
   ring tree: trunk of 10 repeaters every 80 um (5 east, 5 west of the port), 112 branches in 36 groups: 85 clock gates (7 split into 37 more), 23 clusters of 98 free registers, 4 memories
   ring tree: round 4, target 446.3 ps, branches from -15.0 to +16.7 ps of their targets, registers' mean +0.2 ps, 0 to change, 27.9 ps a delay buffer
   ring tree: 270 delay buffers in 36 delay lines
   cts: before repair: hold endpoints under 20 ps: tile pins 1 (0 below zero, worst 19.6 ps), memory pins 112 (25 below zero, worst -15.2 ps), scan links within a leaf net 1197 (0 below zero, worst 14.4 ps), other scan inputs 188 (30 below zero, worst -37.0 ps), logic 541 (294 below zero, worst -38.0 ps)
   clock spread: 2168 clk registers at SS from 430.7 to 466.8 ps, mean 447.5 ps, range 36.1 ps
   clock spread: 2168 clk registers at FF from 219.1 to 284.7 ps, mean 248.7 ps, range 65.6 ps

At FF the branches that take most of their delay from delay cells came
first (the feeder's split order gates, 219.1 ps) and the branches at the
far end of the trunk last (``u_engine.g_beat[1]``, 284.4 ps), the review's
finding R32. In chains of 20, the FF delay of ``BUFx2_ASAP7_75t_R`` is
0.455 of its SS delay, ``BUFx2_ASAP7_75t_L`` 0.509,
``BUFx2_ASAP7_75t_SL`` 0.556 and ``BUFx12f_ASAP7_75t_L`` 0.546, while the
far branches' arrivals scale by about 0.61 with the trunk's wires. By
``scripts/delay_cells.sh`` the L and SL cells cost 1.40 and 1.92 times the
power per picosecond of the R cell. The last trial built the lines of
``BUFx2_ASAP7_75t_L`` and ordered the scan chains by the fast corner's
early arrival (R36)::

   ring tree: round 4, target 437.4 ps, branches from -10.3 to +9.7 ps of their targets, registers' mean +0.4 ps, 0 to change, 20.8 ps a delay buffer
   ring tree: 358 delay buffers in 36 delay lines
   scan order: scan_in[16] to scan_out[16] through 1084 flops, 941 links within a leaf net, 60 of the other 142 to a later register at FF (at most 4.9 ps)
   cts: before repair: hold endpoints under 20 ps: tile pins 0 (0 below zero), memory pins 77 (14 below zero, worst -11.5 ps), scan links within a leaf net 1201 (0 below zero, worst 14.4 ps), other scan inputs 198 (33 below zero, worst -37.4 ps), logic 555 (275 below zero, worst -49.9 ps)
   clock spread: 2168 clk registers at SS from 426.5 to 450.2 ps, mean 438.3 ps, range 23.7 ps
   clock spread: 2168 clk registers at FF from 234.9 to 279.3 ps, mean 254.0 ps, range 44.4 ps

The flow takes the last trial (``flow/ffe_lane/config.mk``).

.. list-table:: Tree stage (SS and FF, placement estimates)
   :header-rows: 1

   * - Figure
     - ``full_build_2``
     - built tree, R cells
     - built tree, L cells (flow)
   * - range of the ``clk`` registers, SS
     - 117.4 ps
     - 36.1 ps
     - 23.7 ps
   * - range, FF
     - not measured
     - 65.6 ps
     - 44.4 ps
   * - branches against their targets
     - -26.0 to +28.1 ps
     - -15.0 to +16.7 ps
     - -10.3 to +9.7 ps
   * - delay cells (lines and taps)
     - 238
     - 270 and 112
     - 358 and 112
   * - hold buffers at the tree stage
     - 4,175
     - 1,524
     - 1,744
   * - of them to tile pins, memory pins, logic, scan inputs alone
     - not counted
     - 0, 50, 1,253, 221
     - 0, 44, 1,457, 243

Most hold endpoints left under zero are the ADC inputs into the feeder's
retime registers (224 of the 294 logic endpoints of the built tree with R
cells). The constraints time an input from the register clocked nearest
the mean, and at FF that register's early clock path and the capturing
register's late one differ by about 37 ps, most of it the 5% derates on
about 230 ps of clock path::

   u_feeder.g_group[2].slot_sample[0]/CLK (reference)   209.6 ps, early
   u_feeder.g_group[3].slot_sample[16]/CLK              246.4 ps, late
   adc_data[100] to slot_sample[16]/D                   -25.0 ps slack at FF

The range does not change that, so the logic class stays near 1,250 to
1,450 buffers at this stage with either cell.

Unchecked
---------

Nothing of this run was routed; the route of the flow's tree is
``lane_route_16``. No power was simulated. The scan order's links were
counted, not shifted.
