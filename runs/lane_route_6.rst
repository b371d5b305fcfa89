Top with the clock on upper layers and repair margins
=====================================================

Run ``lane_route_6``: ``make lane-final NUM_CORES=8`` at ``5fd28f2``:
``TILE_TRUNK_DELAY`` 0, slew and capacitance repaired with 25% and 10%
margins and setup with 20 ps, beat repeater nets named apart from their
instances. The run also set clock nets to M4 to M7 at global route
(``flow/ffe_lane/pre_grt.tcl``), which changed nothing: the platform's own
FASTROUTE_TCL gives them that range from the floorplan on, in this run and
in ``lane_route_4``. Synthesis to GDS took 78 minutes, 48 of them in detailed
routing, which ended with 0 violations::

   tree stage: free at 428.4 ps, gated at 425.2 ps (SS means), hold +20.0 ps
   global route: setup from -114.2 ps (u_crossing.readback_result[10]) to +18.0 ps against the 20 ps margin, hold +16.2 ps
   final: 0 nets renamed apart from instances of the same name

``signoff run signoff/ffe_lane.toml --only slack,clocks,electrical,levels
--out build/signoff_quick/ffe_lane -j 8`` (the pending list of
``7e03705``)::

   OPEN  electrical   slew at SS: 9 pins over; worst wire8048/A 0.4873 ns, clkbuf_3_2__f_clk_regs/A 0.3855 ns (3 at TT and FF)
   OPEN  slack        setup/func/SS -37.5 ps, 2 of 6424 endpoints (u_crossing.selected[7] to readback_result[10])
                      hold/func/FF -23.7 ps, 18 endpoints (u_engine.lag_active to memory u_capture.g_ram[1] addr_in[4]); TT -2.5 ps, 1 endpoint
   OPEN  clocks       port_skew/func/SS/clk 97.2 ps, 59 of 292 port registers over 50 ps (3 at TT, 3 at FF)
   PASS  levels

Against ``lane_route_4``: setup -81.1 to -37.5 ps (5 to 2 endpoints), hold
at the tile reset pins gone (the tiles are now clocked 62 ps earlier), 50
to 9 slew pins; the port skew stayed.

Causes traced on this database:

- Setup: the readback select fans out through three buffers into the
  128-input readback multiplexer; its result crosses the tile row on 158 um
  of M3 behind a BUFx3, 227 ps with 487 ps of slew at the long-wire buffer
  that the repair put at its far end. The select and result registers load
  three edges apart (``rtl/ffe_config_crossing.sv``).
- Hold at FF: the leaf buffering (``flow/common/clock_leaves.tcl``) measures
  a load's distance from its instance's origin, which for a memory is its
  lower left corner, so each memory's clock pin got a BUFx4 placed there
  (``clkleaf_38`` for ``u_capture.g_ram[1]``: 28 ps and 38 ps of wire at
  FF), and the memory's address inputs missed the 50 ps hold arc.
- Port skew: the free registers' tree put the west band's leaves about 90
  ps early and the south-east corner's about 70 ps late at SS, and whole
  gated groups of the feeder 35 ps early (group 5) to 57 ps late (group 2).
  The estimate after the tree (placement parasitics, clock wires at M5)
  gave each port register's offset from the mean within 5 ps of the routed
  figure on average (7 ps standard deviation), so the skew can be set at
  the tree stage.
- The clock slew at ``clkbuf_3_2__f_clk_regs/A``: its input net
  (``clknet_2_1_0_clk_regs``) was routed on 121 um of M2 and 119 um of M3
  in spite of the clock layer range of M4 to M7; the global router's guide
  for it holds those layers. The cause is not traced.

Fixes, in ``lane_route_7`` (``d1adeed``): the readback select to result
paths get two periods, with a bench assertion; the memory leaf buffers are
taken out and the port registers aligned to the mean after the tree
(``flow/ffe_lane/port_clocks.tcl``); the slew margin is 40%.

Sign-off
--------

The final database of ``lane_route_6`` (``build/ffe_lane/final``, as the
route stage's finish wrote it; no repair round stands on it, see
``eco_4``), judged by ``signoff run signoff/ffe_lane.toml -j 6 --record``
with the constraints of ``d1adeed`` (the readback select to result paths
given two periods) and the pending rows of ``651b214``. The tile's GDS is
the one that ``tile_route_4``'s sign-off judged (the tile's final stage,
rerun when the ECO stage changed, wrote a GDS that differs in its header's
date alone; the judged file was put back). A first full run failed only the
``record`` check, since the exceptions and the setup slack had moved from
the recorded figures; this run recorded them::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  crossings    10 of 10 items passed, 131 s
   OPEN  electrical   7 of 13 items passed, 132 s
   OPEN  slack        31 of 36 items passed, 133 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  macros       11 of 11 items passed, 344 s
   PASS  power        4 of 4 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 388 s
   PASS  bench        16 of 16 items passed, 408 s
   OPEN  clocks       13 of 16 items passed, 408 s
   PASS  constrained  19 of 19 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 409 s
   PASS  sdc          23 of 23 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  rtl          6 of 6 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2528 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ffe_lane (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that is not open passes: DRC 0 markers beyond a stock block's,
LVS clean, static drop 1.28% (VSS) against 2.3%, coverage 100% of lines and
branches, mutants 26 of 30 and 15 of 20. The open items are exactly the
four pending rows of the top.
