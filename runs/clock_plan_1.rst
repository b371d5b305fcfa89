Clock spread and hold buffers of release 1.1's top
===================================================

Run ``clock_plan_1``: measurements on the databases of ``full_build_2``
(the top's tree stage ``4_cts.odb`` and final ``6_final.odb``), with the
project's scripts at ``6c6c860`` and short scratch sessions of the same
kind. Nothing was built. The figures set the starting point of the
specification's clock plan and of design review findings R30 and R31.

::

   make lane-clock-spread NUM_CORES=6             # scripts/clock_spread.tcl on build/ffe_lane/cts/4_cts.odb
   scripts/measure_cells.sh build/ffe_lane/final/6_final.odb

Arrival range at the tree stage
-------------------------------

At SS on placement estimates, with the clock wires on M5::

   clock spread: 2168 clk registers at SS from 398.9 to 516.3 ps, mean 439.6 ps, range 117.4 ps
   clock spread: branch u_feeder.g_group\[1\].u_order_gate.u_icg    28 registers, 399.1 to 445.1 ps, mean 420.4 ps
   clock spread: branch u_feeder.g_group\[3\].u_order_gate.u_icg    28 registers, 441.3 to 484.1 ps, mean 452.5 ps
   clock spread: branch u_capture.u_result_gate.u_icg           96 registers, 466.0 to 516.3 ps, mean 473.6 ps
   clock spread: branch ring_leaf_10                            12 registers, 480.8 to 481.0 ps, mean 480.9 ps
   clock spread: branch ring_leaf_8                             12 registers, 481.0 to 481.4 ps, mean 481.2 ps
   clock spread: branch ring_leaf_9                             12 registers, 482.0 to 482.4 ps, mean 482.2 ps
   FAIL clock_spread: range 117.4 ps, bound 50.0 ps

Three causes set the range:

- The delay lines ended with branch means 26.0 ps before and 28.1 ps
  after the target. The last rounds took the delay of one cell from the
  branches that had changed, 61.5 ps in the last one, while a
  ``BUFx2_ASAP7_75t_R`` on the lines gives 25.8 ps (median of the 238, from
  24.3 to 86.2 ps), so errors under 30 ps were left alone.
- The feeder's order gates have 28 registers each along up to 157 um of the
  south band (``u_feeder.g_group[1]``: x 41.3 to 198.2 um), and the capture
  unit's result gate has 96 over 88 by 30 um. The tree builder's trees
  below them, with the far-load buffers of ``flow/common/clock_leaves.tcl``,
  spread their registers over up to 46 ps and 50 ps.
- The memories' source buffers were added on the input nets of
  ``ring_leaf_4`` and ``ring_leaf_8`` after the rounds, and the delay lines
  that they loaded clocked ``ring_leaf_8`` to ``ring_leaf_10`` 38 ps after
  the target of 443.1 ps.

Memories
--------

The registers that reach a memory's address, data, mask and enable pins
through logic alone, grouped by the branch that clocks them, and the
memory's clock against the branch with the most of them (SS, estimates)::

   g_ram[0]: clk 481.5 ps; u_capture.u_sign_gate 32 of 57, mean 443.0 ps; memory 38.5 ps later
   g_ram[1]: clk 481.0 ps; u_capture.u_result_gate 32 of 64, mean 476.2 ps; memory 4.9 ps later
   g_ram[2]: clk 495.5 ps; u_capture.u_result_gate 32 of 52, mean 470.1 ps; memory 25.4 ps later
   g_ram[3]: clk 495.0 ps; u_capture.u_result_gate 32 of 52, mean 474.7 ps; memory 20.3 ps later

Every memory was clocked after the registers that write it, which its hold
time of 50 ps works against.

Hold before repair
------------------

The tree stage's database with its 4,175 hold buffers taken out again
(``remove_buffers``), both corners loaded, hold endpoints under the flow's
margin of 20 ps::

   scan: 1743 endpoints under 20 ps, worst -78.6, median 15.5, under 0: 318
   logic: 561 endpoints under 20 ps, worst -57.8, median -5.2, under 0: 332
   memory: 167 endpoints under 20 ps, worst -52.3, median -20.7, under 0: 156
   tile: 4 endpoints under 20 ps, worst 19.2, median 19.7, under 0: 0

Of the 1,743 scan inputs, 931 lay between 15 and 20 ps and 287 between 10
and 15 ps, most of them links between registers of one leaf net, which the
margin alone sent to repair. The four tile pins are the whole cost of the
40 ps offset between the top's and the tiles' registers at this stage.

Hold buffers of the routed top
------------------------------

``scripts/measure_cells.sh`` now counts the hold buffers (the resizer's
``hold*`` cells) by what they drive, following chains of them::

   ffe_lane: 4625 hold buffers (28.6% of cells): 5 to tile pins, 170 to memory pins, 0 to ports, 2379 to logic, 2071 to scan inputs alone

Routed, flat timing of ``own_checks_9`` clocked the top's ``clk`` registers
from 377.2 to 477.5 ps at SS, a range of 100.3 ps.

Unchecked
---------

These are measurements of the existing databases only. The memory figures
rest on the memory's typical-only model and are estimates.
