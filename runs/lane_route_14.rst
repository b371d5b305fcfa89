Top on derated tile views, with the hold mend: SIGNOFF PASS
===========================================================

Run ``lane_route_14``: ``make lane-final NUM_CORES=8`` at ``3b36a7e``
(the flow of ``9609ece``, which changes only ``signoff/pending`` and
records), from the tile's views onwards: the tile's views were written
again by the new ``flow/common/views.tcl``, and the top ran from synthesis
to GDS on them. Then ``signoff run signoff/ffe_lane.toml -j 8 --record``
(17 minutes).

The make of this run was stopped by mistake while the detailed route ran
(the ``make`` process only; the router's own process ran on to its end and
wrote ``5_2_route.odb``). The rest of the route stage was then run with
the stage's own commands (the flow's ``do-5_3_fillcell do-5_route
do-5_route.sdc``, the links into ``build/ffe_lane/route`` and the stage's
done mark), and ``make lane-final NUM_CORES=8`` went on from the ECO
stage. A clean ``make signoff`` from an empty build folder has not been
run at this commit.

Cause
-----

Flat timing of ``lane_route_12`` missed setup at SS by 18.9 ps into
``u_tile_7``'s window-slot clock gate (from the top's
``u_crossing.cfg_data[0]``), where the top's flow and sign-off met it: the
tile's views for the top had nominal setup and hold arcs, since
``write_timing_model`` sets the constraints' 5% derates aside, and counted
the view SDC's 4 fF output load into each output arrival. The hand-off
views already corrected both (``runs/handoff_4.rst``); the views for the
top's flow and sign-off now do the same (``flow/common/view_arcs.tcl``).
On ``tile_route_4`` the setup arcs grew by up to 22.7 ps and the hold
arcs by up to 19.5 ps at SS (552 arcs a corner).

Stages
------

- tree stage: setup repaired from -100.5 to -3.9 ps
  (``u_engine.g_beat[0].u_gate.u_icg/ENA``);
- global route: no overflow (total usage 16.15%); 15 crossing drivers made
  BUFx16f, 30 buffers for slew, 219 hold buffers, setup after repair
  +1.6 ps (+19.1 ps in ``lane_route_12`` on the nominal views);
- detailed route: 4,480, 498, 233, 7, 1, 1 and 0 violations (19.8 minutes
  on 8 threads, peak 9.2 GB);
- ECO round::

     eco before slow: setup -43.9 ps, hold 19.3 ps
     eco before fast: setup 282.4 ps, hold -10.7 ps
     eco before: 1 setup and 96 hold endpoints fail, 4 slew and 0 capacitance pins over
     repair: 59 buffers for slew, 56 cells resized, 383 hold buffers; 18 crossing nets held
     eco: 1028 cells changed, 1113 nets lose their wires, 1555 nets touched
     fresh route: 4,513, 557, 241, 9 and 0 violations (18.5 minutes)
     eco after slow: setup 10.3 ps, hold 33.2 ps
     eco after fast: setup 281.8 ps, hold 8.9 ps
     eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
     eco mend: 0 hold endpoints under 3.0 ps

Sign-off
--------

``SIGNOFF PASS ffe_lane: 29 passed``::

   PASS  slack        setup +10.3 ps at SS (u_crossing.ready to u_engine.g_beat[1].u_gate.u_icg/ENA);
                      hold +8.9 ps at FF (u_feeder.sample_sign[12] to u_feeder.win_data[192]/SI),
                      +20.2 ps at TT, +33.2 ps at SS; both modes alike
   PASS  electrical   0 slew pins, worst 0.282 ns at SS (u_crossing.u_result_gate.u_icg/ENA, limit 0.32);
                      0 capacitance pins
   PASS  clocks       port skew clk 43.2 ps at SS (limit 50), 37.2 at TT, 33.4 at FF; ring_clk 41.7 ps;
                      clock slew 39.9 ps at TT (limit 60)
   PASS  ir           1.02% (VDD), 1.28% (VSS) against 2.3
   PASS  mutants      86.7% (26 of 30), control 80% (16 of 20)
   PASS  drc          0 violations on 116 of 578 windows; gds wires and cells equal to the database
   PASS  goals        die 55,685 um2 (at most 58,000), latency 8 cycles, adaptation round 1,536
   PASS  lvs, routing, gatesim, equiv, rtl, crossings, bench, coverage, power (111.3 mW at TT,
         tiles at the 10.29 mW of their own run, an estimate), levels and the rest

Flat timing
-----------

``scripts/flat_timing.sh --top build/signoff/ffe_lane --tile
build/signoff/ffe_tile --out build/flat_timing14 -j 2`` passes in all four
cases, where ``lane_route_12`` failed three::

   func/SS   setup +4.1 ps, hold +27.8 ps (lane_route_12: setup -18.9 ps)
   func/FF   setup +284.6 ps, hold +8.9 ps (lane_route_12: hold -0.2 ps)
   shift/SS  setup +65.6 ps, hold +29.4 ps
   shift/FF  setup +276.8 ps, hold +8.9 ps

Tiles less top, mean clock arrival: -12.4 ps at SS, -2.8 ps at FF. Top to
tile setup at SS: worst 173.3 ps (``u_crossing.cfg_data[13]`` to
``u_tile_7``'s threshold register).

Floorplan as built
------------------

The floorplan and global-route stages' lines::

   floorplan: die 333.72 166.86 um, core 0.54 0.54 333.18 166.32 um, tiles 36.018 x 151.2 um, south channel 32 rows, north channel 22 rows, west band 5.238 um, east column 25.164 um, memory pin channel 6.48 um, engine from y 97.2 um
   row_crossings: 15 drivers of nets across the tile row swapped for BUFx16f, 0 such buffers inserted
   pre_grt: 18 nets across the tile row held from the stage's repairs
   M7              895494          7083            0.79%             0 /  0 /  0

Utilization of each region's rows by the routed cells and taps, from
sign-off's placement survey (``placement/survey.tsv``):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows, um2
     - Cells and taps, um2
     - Utilization
   * - south band
     - 1,077.8
     - 659.6
     - 61.2%
   * - west band
     - 823.1
     - 456.0
     - 55.4%
   * - islands
     - 155.6
     - 101.3
     - 65.1%
   * - engine
     - 1,739.3
     - 833.4
     - 47.9%
   * - capture
     - 380.2
     - 242.6
     - 63.8%

Memory paths in sign-off's timing (``timing/func/SS`` and ``FF``,
estimates on the memory's typical-only view): worst setup into a memory
+97.3 ps at SS (``u_crossing.ready`` to ``g_ram[0]``'s ``addr_in[3]``),
worst hold into a memory +15.3 ps at FF (``u_engine.lag[4]`` to
``g_ram[1]``'s ``addr_in[4]``), and memory reads into the engine +559.5 ps
at SS.

Clock tree
----------

The tree stage's ring tree (``4_1_cts.log``), at SS on placement
estimates::

   ring tree: trunk of 10 repeaters every 80 um (5 east, 5 west of the port), 72 branches in 36 groups: 48 clock gates and 24 clusters of 98 free registers
   ring tree: latest branch without delay buffers 441.4 ps, tile clock pins at 198.4 ps (0 delay buffers added to their trunk), target 470.4 ps
   ring tree: round 5, branches from -12.9 to +17.4 ps of the target, registers' mean -2.9 ps, 0 to change, 39.9 ps a delay buffer
   ring tree: 320 delay buffers in 36 delay lines
   cts: ring tree: free registers at 477.4 ps, gated registers at 467.2 ps (SS mean)

Routed, flat timing of ``own_checks_8`` with sign-off's parasitics and a
``BUFx2_ASAP7_75t_R`` at the clock pin::

   flat func/SS: clock arrival clk top              2168 pins, min   412.6 max   506.8 mean   441.2 ps
   flat func/SS: clock arrival clk tiles           14680 pins, min   409.7 max   483.4 mean   428.8 ps
   flat func/SS: clock arrival clk tiles less top -12.4 ps

Status
------

The top ends ``SIGNOFF PASS`` on this run. The design is not signed
off, because the partial-load power ratio of ``own_checks_8`` misses its
limit. The own checks and the release runs
are in ``runs/own_checks_8.rst`` and ``runs/release_1.rst``.
