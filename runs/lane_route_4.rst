Top of the revised RTL on the compact floorplan, sign-off
=========================================================

Run ``lane_route_4``: the tree stage to GDS of ``make lane-final
NUM_CORES=8`` at ``937d07d`` (synthesis, floorplan and placement of
``lane_route_3``, the free registers' tree trimmed after it is built), then
the final stage again with ``flow/ffe_lane/final.tcl`` renaming the 72
beat repeater output nets that carried their repeater's name, since Yosys
refused the netlist (``Cannot add cell beat_repeater_0 because a signal
with the same name was already created``). Then ``signoff run
signoff/ffe_lane.toml -j 6 --record``. The tree stage to GDS took 61
minutes, 39 of them in detailed routing, which ended with 0 violations.

::

   cts: free registers at 556.3 ps, gated registers at 424.2 ps (SS mean)
   cts: 5 delay buffers taken from the free registers' tree, free at 428.6 ps, gated at 425.1 ps
   tree stage: setup +15.3 ps, hold +20.0 ps after 2,803 hold buffers
   global route: overflow 0, setup +4.8 ps, hold +20.0 ps after 17 more
   final: 72 nets renamed apart from instances of the same name

Sign-off (pending list of ``937d07d``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  bench        16 of 16 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 296 s
   OPEN  electrical   7 of 13 items passed, 311 s
   PASS  routing      6 of 6 items passed, 312 s
   OPEN  slack        31 of 36 items passed, 312 s
   PASS  crossings    10 of 10 items passed, 315 s
   PASS  corners      11 of 11 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 473 s
   FAIL  clocks       13 of 17 items passed, 486 s
   PASS  constrained  19 of 19 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  sdc          23 of 23 items passed, 489 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 585 s
   PASS  rtl          6 of 6 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2550 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ffe_lane (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Two checks failed only on pending rows that no longer fail: the top's clock
slew at the typical corner and the tile's level (the tile now passes). With
those rows removed (commit of this record), ``signoff run --only
clocks,levels,slack,electrical`` gives the verdicts in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_2 (RTL of 31aef09)
     - lane_route_4 (RTL of 4b624df)
   * - die
     - 346.68 x 173.34 um, 60,093.5 um2
     - 333.72 x 166.86 um, 55,685 um2 (goal 58,000)
   * - top's own cells, rows
     - 1,984 um2 in 6,259 um2, 32.8%
     - 2,219.3 um2 and taps in 4,176 um2, 55.0%
   * - setup at SS
     - -63.3 ps, 5 clock-gate enables
     - -81.1 ps, 5 readback endpoints (TNS -289.5 ps)
   * - hold
     - -10.6 ps at FF, 50 endpoints in the engine
     - -31.2 ps at FF (18 endpoints), -19.3 ps at TT (2), all tile reset pins
   * - data slew over the limit
     - 71 pins at SS, worst 0.546 ns
     - 50 pins at SS, worst 0.516 ns
   * - clock slew at TT
     - 122 pins up to 182 ps
     - passes
   * - port skew (clk)
     - 17 registers, up to 80.5 ps
     - 59 registers at SS, up to 97.8 ps (u_gather.dec_valid)
   * - IR drop
     - 1.22%
     - 1.28% (VSS), 1.03% (VDD)
   * - coverage, mutants
     - 100%, 100%; 86.7%, 75%
     - 100%, 100%; 86.7%, 75%
   * - wire length
     -
     - 197,828 um

The setup misses run from the readback select ``u_crossing.selected``
through three fan-out buffers into the 98-bit readback multiplexer in the
west band, whose data come from the tiles over the north channel; global
route read +4.8 ps there. The hold misses are the tiles' reset pins, each
fed by its ``u_reset.tile_rst_n`` register behind one inverter against the
tile's 84 ps hold arc at ``rst_n``. The slew misses include the readback
multiplexer's last gate. The repair of these on the routed database was
tried and stopped (``runs/eco_2.rst``). The figures rest on the memory's
typical-only timing view and are estimates.
