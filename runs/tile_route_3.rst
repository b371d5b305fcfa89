Tile rebuilt from synthesis with the frozen RTL and repair margins
==================================================================

The tile was rebuilt from synthesis with the RTL of the freeze: the reset
tables and the selects that Icarus could not compile are flat vectors, and
the update beat's tap is decoded ahead of its register at the north edge,
so the integrator path starts at a one-hot register. The flow repairs setup
with 15 ps and slew with 10% in hand (``SETUP_SLACK_MARGIN``,
``SLEW_MARGIN``) and builds its tree with ``CTS_CLUSTER_DIAMETER = 25`` and
``CTS_BUF_DISTANCE = 40``. On 6 threads it took 98 minutes to the views, 76
of them in detailed routing.

``signoff run signoff/ffe_tile.toml --record`` passed every check but the
clock slew at the typical corner. Its first run also failed two pending
rows, for setup and fast-corner slew, because both now pass; the rows were
removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_2
     - tile_route_3
   * - placed cells
     - 24,479
     - 24,854
   * - cell area, utilization
     - 3,232 um2, 60.9%
     - 3,282 um2, 61.3%
   * - setup slack (SS)
     - -8.6 ps, 7 endpoints
     - +0.9 ps
   * - hold slack (FF)
     - +0.2 ps
     - +11.0 ps
   * - data slew at FF (limit 0.32 ns)
     - 0.328 ns on 17 pins
     - met
   * - clock slew at TT (limit 60 ps)
     - 95.8 ps on 7 pins
     - 92.3 ps on 8 pins
   * - mean clock arrival (SS)
     - 280 ps
     - 272 ps
   * - power, IR drop
     - 8.41 mW, 0.31%
     - 8.46 mW, 0.33%
   * - mutants, all and control
     - 97%, 75%
     - 93%, 75%

::

   fail slew/func/TT: 92.268 ps (at most 60), m2_valid$_SDFF_PN0_/CLK; 8 of 1824 pins over

The clock slew miss was read wrongly after ``tile_route_2``. The slow pins
are not behind the slicer's clock gate but on the ungated register tree
(``clk_regs``, 20 sinks): the valid pipeline, ``dec_valid`` and part of
``rb_data`` are spread over the tile's 151 um height, and the tree builder
leaves them on two leaf nets that run about 90 um from their ``BUFx12``
drivers. The smaller cluster diameter and the buffer distance did not
change that. A short step after the tree (``flow/common/clock_leaves.tcl``)
gives each group of loads more than 35 um from its clock buffer a buffer
of its own; on this run's clock tree database it placed 4 buffers and the
worst clock pin slew fell from 98.7 ps to 39.2 ps at the slow corner with
placement parasitics. It takes part in the next run of both levels.
