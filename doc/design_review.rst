Design review
=============

The plan of Sepiolite-FFE (the block specification with its floorplan and
clocking) was reviewed against the requirements before design work began.
The readers had no part in the plan and were given only the requirements and
the plan. Each reader took one class of failure: ordinary operation, limits
and mode changes, or budgets, which were read twice. Each worked concrete
cases through the plan step by step and reported only faults that could be
shown with a failing case. The plan was changed for every finding below.

These budgets were recomputed and found without fault:

- pin counts per edge
- the footprint of the four SRAMs
- the latency of 8 cycles against the limit of 11
- the adaptation round of 1,536 cycles
- per-stage timing at the slow corner with the tile clock latency
- clock-gating coverage, about 96% of flops
- idle power, about 5% of full load

Bench runs are named by their plusarg. Flow runs are recorded under
``runs/``. The status column gives the covering run's result as of the runs named in
it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R1
     - With ``rst_n`` low the valid pipeline, update and load enables are
       all low, so a clock gate without the reset in its enable gives the
       integrators, shadows, product registers and engine counters no edge.
       After a reset in mid-traffic they keep their power-up X or their old
       taps.
     - serious
     - Every clock gate's enable includes its domain's reset. The minimum
       reset length counts the gate's latch and the reset pipeline to the
       tiles.
     - ``+test=rst_compute`` (taps back at reset values),
       ``+test=rst_min_cfg`` and ``+test=rst_min_rb`` (random start state),
       four-state simulation after reset
     - bench runs pass; four-state simulation passes all three reset
       cases (``scripts/four_state.sh``)
   * - R2
     - ``rst_n`` is pulsed with the ring programmed. The compute side
       restarts at once but reloads its shadows only after the ring sees the
       release and the transfer completes, so 20 to 38 cycles are sliced
       against the reset thresholds and the first round is captured against
       the wrong levels.
     - serious
     - After ``rst_n`` the compute domain ignores ``adc_valid`` and keeps the
       engine stopped until the first transfer has been loaded and written
       to every tile.
     - ``+test=rst_compute`` (first ``dec_valid`` only after the transfer,
       decisions as the model from the first one), ``+test=rst_min_cfg``
     - passes (bench)
   * - R3
     - A tap of value 3 whose last sample was -64 holds a product of -192.
       The tap is disabled, or steps to zero, and the gate closes in the
       cycle in which the selection goes to zero, so -192 stays in every
       later sum.
     - serious
     - The product register loads zero once before its gate closes, so a
       gated product register always holds zero.
     - ``+test=partial``, ``+test=freeze`` (tap-enable changes in mid-round),
       clock checks of ``scripts/rtl_checks.sh`` (a disabled tap's product
       register takes at most the one edge that loads its zero)
     - passes (bench, and the RTL checks on all 12 runs)
   * - R4
     - Cycle 99 is valid and cycles 100 to 199 are idle. Sub-channels 30 and
       31 of cycle 99 either take stale pre-cursor samples or wait 100
       cycles for them and break the 11-cycle limit, and tile 0 takes cycle
       99 as the history of cycle 200.
     - serious
     - A neighbour that falls in a gap is zero and the latency is unchanged.
       A gap during capture restarts capture at row 0.
     - ``+test=gaps``, latency figure of the bench
     - passes (bench)
   * - R5
     - The error buffers run 5 rows behind the sample-sign buffer. Stopping
       all four memories in one cycle and resuming later pairs 5 error rows
       from after the freeze with samples from before it.
     - serious
     - Freeze abandons the round and unfreeze starts a fresh capture at row
       0. A capture buffer readback is served by whether the engine has
       stopped, not by the freeze bit.
     - ``+test=freeze`` (freeze and unfreeze in mid-capture and mid-pass),
       ``+test=ring`` (capture readback refused while the engine runs)
     - passes (bench)
   * - R6
     - A write for the slice at place 3 reaches hop count 0 at slice 3. A
       slice that forwards a consumed frame without decrementing lets slices
       4 to 31 also see hop 0 and apply the write.
     - serious
     - Every slice decrements the hop count modulo 32, so only one slice
       sees zero.
     - ``+test=ring`` (frames for this slice and for hop counts 1 to 31, and
       what is forwarded)
     - passes (bench)
   * - R7
     - Eight tiles of about 5,380 um² (24,000 cells of 0.13 um² at 58%), the
       top's 3,500 um² (at 52%) and 1,404 um² of SRAMs make 47,938 um²,
       against an outline of 56,448 um². The top's cells would fill only
       about 15% of the area left to them, and a 2:1 outline of 47,938 um²
       cannot hold a row of eight tiles with their channels.
     - serious
     - The outline is derived from the tile row and the channels. The top's
       utilization is measured over its own placement area with the rest of
       the channels blocked. The outline goal is set at RTL freeze from the
       measured areas.
     - tile and top floorplan runs, floorplan check script (utilization),
       outline goal at RTL freeze
     - outline of 344.52 x 172.26 um reached at RTL freeze, with 28,240 um²
       of cells; top utilization 32.8% routed (run lane_route_2), open
   * - R8
     - The north channel cut next to tile 0 carries about 185 nets
       (configuration, 98 readback bits, updates, scan and reset), and a
       5 um channel offers about 145 usable tracks.
     - serious
     - North channel of 8 um, checked at global route together with the
       south channel.
     - top global-route run (congestion of both channels)
     - no overflow at global route and no violation after detailed route (runs
       lane_route_1, lane_route_2)
   * - R9
     - With ``TAPS`` = 12, a sum of 98,304 and ``lvl3`` at -40,000, the
       difference of 138,304 wraps in 18 bits and gives the wrong error
       sign.
     - minor
     - 19-bit error subtract, in the model too.
     - ``+test=extremes`` (extreme codes, out-of-order thresholds and levels)
     - passes (bench)
   * - R10
     - One update beat moves four sub-channels. A single shared adder does
       one addition per cycle, so a beat in the next cycle is lost.
     - minor
     - One saturating adder per sub-channel.
     - ``+test=freeze`` (back-to-back update beats), ``+test=workload``
       (beats of one pass in consecutive cycles)
     - passes (bench)
   * - R11
     - With ``TAPS`` = 12 a sub-channel needs nine post-cursor samples, so
       tile 0 needs sub-channels 23 to 31 of the previous cycle, where the
       plan gave 25 to 31.
     - minor
     - Window and history are written in terms of ``TAPS``.
     - every bench run at the chosen ``TAPS`` against the model
     - passes (bench, TAPS 11)
   * - R12
     - Each sample feeds three or four tiles and the window wraps, so about
       175 of the 224 ADC bits cross the middle of the south channel, about
       250 nets with the decisions and the capture data.
     - minor
     - Figure corrected. The south channel is checked at global route.
     - top global-route run (south channel congestion)
     - no overflow at global route and no violation after detailed route (runs
       lane_route_1, lane_route_2)
   * - R13
     - A first estimate puts partial load at about 73% of full load against
       the limit of 70%.
     - minor
     - A disabled tap also holds its sample operand at zero, so its Booth
       selection inputs stay still.
     - partial-load power ratio from the final netlist, with activity from
       ``+test=partial``
     - missed: partial load at 91.3% of full load on both final netlists
       with parasitics (``scripts/power_ratios.sh``, runs tile_route_3 and
       lane_route_2); further isolation and gating are estimated to reach
       about 83.5% (``runs/own_checks_2.rst``), open
   * - R14
     - A ``cfg_data`` flop in the north channel drives a tile shadow flop a
       few microns away. With the top tree balanced to the tile clock pins,
       the tile flop is clocked the tile's insertion delay (85 ps or more)
       after the top's, so hold misses by about 63 to 98 ps on about 300
       inputs, and every D1 to G1 path loses the same delay in setup.
     - serious
     - The top tree is balanced to the tiles' internal registers. Each tile
       clock pin is reached earlier by its insertion delay from the tile's
       timing view.
     - flat timing across the hierarchy at the fast and slow corners, with
       the top clock report of arrivals at tile and top registers
     - tiles fed by a balanced trunk of their own ahead of the top tree
       (run lane_route_2); flat timing gives the eight tiles mean arrivals
       within 15 ps of each other but 60 ps ahead of the top's registers at
       SS, and setup misses by 176 ps on the tile reset into the tiles'
       clock-gate enables (``runs/own_checks_2.rst``), open
   * - R15
     - Error signs from tile 0 to an upper SRAM in the east column run about
       376 um and the sample sign of slot 0 about 390 um, with SRAM clocking
       and 50 ps of SRAM hold on top.
     - minor
     - Sample, error and decision signs are registered once more next to
       the east column before the SRAM pins. Both sides move by one cycle,
       so ``LC`` stays 5.
     - top placement run (SRAM input paths at the slow corner)
     - met at global route, estimate (run lane_grt_taps11)
   * - R16
     - A block's own drop is typically about 0.2% and a top fed from bumps
       sees 1.3% to 2.7%, so a split of 1.0% for the tile and 2.0% for the
       top could fail the top while the tile leaves its share unused.
     - minor
     - 0.7% for the tile and 2.3% for the top, 3% together.
     - signoff ir at both levels
     - passes: tile 0.33% (run tile_route_3), top 1.22% (run lane_route_2)
   * - R17
     - 151 um is 559.26 rows of 0.27 um and a 2 um gap is 37.04 sites of
       0.054 um, so the tiles cannot sit on the top's rows and sites.
     - minor
     - Every origin and size is on the row and site grid, with an even row
       count in the tiles (560 rows, 151.2 um) and channels of 38 sites
       (2.052 um).
     - floorplan check script (macro origins against rows and sites), tile
       and top floorplan runs
     - passes (floorplan checks of both levels); tile origins also on the M5
       tracks, so channels of 41 sites (2.214 um), and memory origins on the
       M4 tracks (run lane_route_1)

A second reading of the plan against the requirements worked four more cases
through it. The first two were already answered by the plan and gained
directed runs. The last two changed the specification, the model and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R18
     - With every integrator at 0 after reset, every symbol gets the same
       decision and error sign, so the main tap can step negative and lock
       its sub-channel on inverted symbols, or a neighbouring tap can take
       over one symbol off.
     - serious
     - None needed. The main-tap integrator resets to 4096 (tap 64) and the
       others to 0, so adaptation starts from a positive main tap.
     - ``+test=workload`` (decisions equal to the transmitted symbols in
       all 32 sub-channels after convergence from reset),
       ``+test=rst_compute`` (integrators back at 4096 and 0)
     - passes (bench on RTL: decisions equal the transmitted symbols from row 9,894 of the workload, and the reset taps read back as 4096 and 0)
   * - R19
     - A disabled tap on a channel with ISI keeps a non-zero correlation.
       If its integrator still moved, it would run to saturation and come
       back at +127 or -128 when enabled again.
     - serious
     - None needed. A beat for a disabled tap leaves its integrators
       unchanged, so the tap holds its value until it is enabled again.
     - ``+test=tap_hold``
     - passes (bench on RTL: the held integrators read 0x3F80 before and after three rounds at step 12, and decisions are correct again after the tap is enabled)
   * - R20
     - ``rst_n`` takes effect in the compute domain as the ring samples the
       held readback word. The held result clears while it is sampled, and
       the ring sees the reset only after the handshake has completed, so
       a mix of old and cleared bits is reported as a good read.
     - serious
     - The ring passes a sampled word on only after three further ring
       edges without the compute reset state. Otherwise the readback is
       abandoned with data 0 and the refused bit set.
     - ``+test=rst_min_rb``
     - fixed in the RTL; passes (bench on RTL: 140 resets against readbacks, of which 19 arrivals of an already cleared result were abandoned)
   * - R21
     - A freeze during capture leaves rows of the new block up to the last
       one written and rows of the previous block after it. Each row lines
       up with its samples, but nothing tells the reader that the block is
       not whole.
     - minor
     - A block flag is cleared by the write of row 0 and set by the last
       error and decision write of row 255. A capture buffer read returns
       it in status bit 5.
     - ``+test=freeze`` (freezes after rows 99, 250, 254 and 255 and in
       mid-pass, capture reads of status bit 5)
     - fixed in the RTL; passes (bench on RTL)

Compact top floorplan
---------------------

The compact floorplan of the top (regions of rows sized from the cells,
memories against the east edge with the engine above them, repeater islands
along the tiles' north edges) changes the architecture, so its plan was
reviewed in the same way before it was built: one reader with no part in it,
given the requirements and the plan, counted the nets at each cut from the
routed database of ``lane_route_2`` and recomputed the budgets. The outline
(55,684.5 um2, or 57,868 um2 with a tile grown to 572 rows), the south
channel (at least 240 nets against 421 adjusted tracks), the pins on both
edges, the memory read wires and the power grid over the channels held.
The plan's first trial (``lane_floorplan_3``) ran before the findings were
in and overflowed at global route. The second trial (``lane_floorplan_4``)
took R22's wider north channel and routed globally without overflow; the
statuses below give each finding's state at that trial.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R22
     - Between ``u_tile_0`` and ``u_tile_1`` the north channel carries 214
       nets (23 configuration, 98 readback, 29 scan, 5 update, 8
       ``upd_dir``, 2 beat-gate, 1 reset and 48 between the crossing and the
       engine or capture logic) against 188 adjusted tracks of a 14-row
       channel, 114%. The plan counted 146.
     - serious
     - Chain the readback select along the islands (14 bits and a tile
       select, about 130 nets), or widen the north channel to about 20 rows
       within the 54 rows that both channels may take.
     - ``make lane-check`` and the congestion stage of the next trial
     - fixed in the plan: north channel of 22 rows and south channel of 32
       (``lane_floorplan_4``: overflow 0, busiest north cut 146 nets with M2
       at 71 of 180 tracks)
   * - R23
     - With the reset synchronizers in the west band and the engine above
       the memories, the compute reset runs about 314 um to the engine's
       clock-gate enables, 100 um more than in ``lane_route_2``, where it
       missed by 63.3 ps (about -80 ps expected).
     - serious
     - Place the compute reset synchronizer near the middle of its loads
       in the south band, and feed the engine from its own registered copy
       of the reset (RTL revision).
     - setup at the congestion stage of the next trial
     - fixed by the engine's reset copies (RTL of ``4b624df``): no compute
       reset path is among the setup misses of ``lane_route_4`` or of flat
       timing (``own_checks_3``)
   * - R24
     - Synthesis merges ``u_reset.tile_rst_n`` into one register, which
       drives all eight tiles' ``rst_n`` pins, so the plan's eight island
       registers do not exist.
     - serious
     - Keep the eight registers through synthesis
       (``flow/ffe_lane/synth_blackbox.tcl`` sets keep on them).
     - count of ``tile_rst_n`` registers in the synthesized netlist
     - fixed in synthesis (eight ``u_reset.tile_rst_n`` registers and four
       engine reset copies in the lane's synthesized netlist). The
       registers are placed in the islands, up to about 45 um from their
       tile's pin, and the paths to the tiles' ``rst_n`` pins meet their
       budget at sign-off (``lane_route_14``)
   * - R25
     - Only ``upd_dir`` gets repeaters. ``upd_valid``, ``upd_tap`` and the
       shared beat-gate enable are single nets to all eight tiles, about
       270 um after their last buffer, as long as the ``upd_dir`` net that
       reached 0.546 ns of slew.
     - minor
     - Repeat these six nets in the same islands (18 more BUFx4) and count
       them in the islands' area.
     - slew at the congestion stage of the next trial
     - not done as proposed. The flow's repair buffers ``upd_valid`` and
       ``upd_tap``, and no pin is over the slew limit at sign-off (worst
       0.282 ns at SS, ``lane_route_14``)
   * - R26
     - Island 5 holds 40 fixed repeaters, tile 5's beat registers and its
       reset register, 10.1 um2 on 14.04 um2 of rows (72%), and island 3
       61%. The average of 51.8% hides both, and the readback logic (25.7
       um2) has no region.
     - minor
     - At most 16 repeaters an island, islands sized for the readback
       logic, each island checked on its own.
     - ``make lane-check`` (utilization per region)
     - fixed in the plan: islands span each tile (``lane_floorplan_4``:
       north islands 49.1% placed, every region checked on its own). In
       ``lane_route_14`` the island of ``u_tile_5`` holds the first
       repeater of the 40 ``upd_dir`` nets of tiles 0 to 4 and the beat
       registers of tiles 3 and 4, more than the 16 repeaters set here,
       and the islands end at 65.1% routed
   * - R27
     - Rows sized for 52% of the synthesized cells end at about 66%
       routed (growth 1.28), over the own check's ceiling of 60%, so the
       plan starts at 39.8%. The conflict is not stated.
     - minor
     - State in the specification that the regions are sized for 52% of
       the projected routed area, with the growth that sets it.
     - ``scripts/measure_cells.sh`` on the routed top
     - fixed in the specification (Floorplan and clocking, Regions); the
       routed top fills 54.9% of its rows (``lane_route_14``)

Top clock tree and blockage over the tile row
---------------------------------------------

The top's clock tree along the ring of bands and the blockage of M2 to M6
over the tile row were added while the compact floorplan was closed
(``lane_route_9`` to ``lane_route_14``), and they were reviewed only after
they were built. One reader with no part in them, given the requirements
and the specification's floorplan and clocking, worked cases through the
plan as built. The outline (55,684.5 um2, exactly 2:1), every region's
utilization, the tile channels on the 0.432 um grid, the plain channels
under 12 um, the track counts of both channels, the pin positions, the M7
capacity over the row (18 crossing nets against about 4,200 free tracks),
the slew of a crossing net on M7 (about 0.16 ns, scaled from the M3 trial)
and the absence of any net that must cross where no layer is left held.
R28 and R29 were fixed in the flow at ``cc3b8a0`` and built in
``full_build_2``; R30 and R31 stay open with their figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R28
     - The 320 delay cells of the ring tree are clocked in every load case
       and draw 0.865 mW at TT. Without them the partial case would be
       64.194 of 91.911 mW, 69.84%, against 70.12% with them, so they alone
       carry the partial-load miss, and the plan bounds neither their count
       nor their power.
     - serious
     - A budget of 0.45 mW at TT for the delay cells, reached by the
       target of R29, a smaller delay cell (``BUFx2_ASAP7_75t_R`` gives a
       picosecond for 59% of the power, ``scripts/delay_cells.sh``) and
       delay placed after the gates of the engine and the capture logic,
       which are closed in the partial and idle cases.
     - ``scripts/power_ratios.sh`` on the partial case and the workload;
       delay cell count and power at the tree stage
     - fixed at ``cc3b8a0``: ``BUFx2_ASAP7_75t_R`` delay cells with the
       target of R29, 238 cells in 33 lines drawing 0.419 mW at TT, under
       the 0.45 mW budget (``full_build_2``), and the
       tile's tree without dummy loads and with fewer leaf buffers above
       its gates (``runs/tile_tree_trials_1.rst``); the partial case
       reads 69.73% at TT (``own_checks_9``)
   * - R29
     - The target takes the tiles' registers at 198.4 + 282 ps at SS, with
       the insertion delay of the tile's own sign-off run. Routed, the
       tiles' registers are clocked from 409.7 to 483.4 ps (mean 428.8 ps)
       and the top's at a mean of 441.2 ps, so the top ends 12.4 ps after
       the tiles instead of 10 ps ahead. With the tiles' mean, the target
       would fall below the latest branch without delay (441.4 ps), and
       the 29 ps that every line adds to reach 470.4 ps are not needed.
     - minor
     - Take the tiles' term from their mean arrival inside the top, state
       the allowed offset between the means, and set the lines again on
       extracted wires in the ECO stage.
     - flat timing's clock report at SS and FF, with setup and hold across
       the tile boundary
     - fixed at ``cc3b8a0`` by the other route: the tiles' term is read
       from the tile's slow view and the top's registers are kept 40 ps
       ahead of it, so the latest branch sets the target (443.1 ps against
       the tiles' 439.5 ps in ``full_build_2``) and no line carries delay
       that no branch needs. The allowed offset between the means and a
       second setting of the lines on extracted wires are not built; flat
       timing passes (setup +10.4 ps at SS, hold +5.6 ps at FF, ``own_checks_9``)
   * - R30
     - A memory takes its clock beside the nearest buffer that drives only
       free registers, while its address registers (for example
       ``u_engine.lag[4]``) stand behind clock gates, whose registers the
       tree stage put 10.2 ps earlier (467.2 against 477.4 ps). The memory
       is thus clocked at least one buffer stage after the registers that
       drive its pins, and the worst hold at a memory pin is +15.3 ps at FF
       on the memory's typical-only model.
     - minor
     - Clock each memory from the delay line of the gate that clocks its
       address and data registers, about 20 ps ahead of them, out of the
       97.3 ps of spare setup.
     - flat hold at FF and SS at every memory pin, and each memory's clock
       arrival against its address registers
     - fixed in the flow at ``51bd02f``: each memory hangs on the line of
       the nearest part of its feeding gate, 30 ps ahead at SS; memory pins
       take 44 hold buffers at the tree stage (170 in ``full_build_2``),
       45 in the routed top (``lane_route_16``, estimates); sign-off
       timing of that top not yet run
   * - R31
     - The plan bounds skew only at the port registers. The top's 2,168
       ``clk`` registers are clocked from 412.6 to 506.8 ps at SS, a spread
       of 94.2 ps, which the extra buffer for registers over 35 um from
       their buffer, the memories' two stages and branches left from
       -12.9 to +17.4 ps of the target widen. The routed top carries 5,005
       hold buffers, 30% of its 16,686 cells, and its south band, islands
       and capture rows end at 61.2%, 65.1% and 63.8%.
     - minor
     - A bound on the arrival range of all of the top's ``clk`` registers
       (for example 50 ps at SS), clusters split rather than far registers
       given a stage of their own, and the hold buffer count stated as a
       figure of the plan.
     - flat timing's clock report, the hold buffer count of
       ``scripts/measure_cells.sh`` and each region's utilization
     - fixed in the flow at ``51bd02f``: the ``clk`` registers span
       23.7 ps at SS and 44.4 ps at FF at the tree stage (117.4 ps at SS
       in ``full_build_2``, ``clock_plan_1`` and ``clock_plan_2``);
       the routed top holds 1,786 hold buffers (4,625 in ``full_build_2``),
       within the plan's 2,000, and meets setup and hold on the flow's
       extraction before its ECO round (``lane_route_16``); routed, flat
       timing reads 46.7 ps at SS and 42.7 ps at FF (``lane_route_17``)

Top clock plan of release 1.2
-----------------------------

The clock plan of the specification's Floorplan and clocking section
(arrival range, split clock gates, memories on delay lines, tile boundary,
scan order and hold repair) was reviewed before it was built, by one
reader with no part in it, given the requirements and the plan. Cases were
worked on the databases of ``full_build_2`` (tree stage and routed, with
sign-off's parasitics) at SS and FF. Held without a fault: hold and setup
across the tile boundary (top to tile hold +18.4 ps at FF, worst into
``u_tile_7/beat_dir[3]``; tile to top hold +27.8 ps at SS and +52.7 ps at
FF; top to tile setup +187.9 ps at SS), the memories' reads into the
capture and engine registers, enable timing and gating coverage of split
clock gates (95.5% of the top's flops behind gates either way), and the
clock power that runs in every load case (a ``BUFx12f_ASAP7_75t_L`` at a
memory pin 13.7 uW, a gate copy 0.4 to 1.6 uW, a ``BUFx2_ASAP7_75t_R``
delay cell 1.76 uW at TT).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R32
     - The arrival range is bounded and measured at SS only, while hold is
       repaired and signed off at FF. Delay cells, clock gates, buffers and
       wires scale differently between the corners (FF over SS: 0.498 for
       ``BUFx2_ASAP7_75t_R``, 0.455 for ``ICGx1_ASAP7_75t_R``, 0.56 for
       ``BUFx8_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L``, about 1.0 for
       wire), so leaf nets scale from 0.506 to 0.619. At the tree stage of
       ``full_build_2`` the leaves of ``u_gather.g_tile[1].gather_clk``
       (434.7 ps SS, 219.9 ps FF) and ``u_engine.g_beat[1].tile_clk``
       (436.2 ps, 270.2 ps) are 1.5 ps apart at SS and 50.3 ps at FF; a
       50 ps window at SS can spread to about 78 ps at FF. On the placement
       at FF, 193 logic endpoints lie under the 20 ps hold margin at zero
       skew and 636, 1,068, 1,703 and 1,992 at 10, 20, 30 and 40 ps of
       adverse skew, so the range at SS does not bound the hold repair.
     - serious
     - Bound the range at FF as well, and let the spread check and flat
       timing's clock report fail at either corner; set the delay lines
       from both corners, or keep branches that exchange data alike in
       their mix of cells and wire.
     - ``scripts/clock_spread.tcl`` at SS and FF, flat timing's clock
       report at FF, the hold-buffer count of ``scripts/measure_cells.sh``
     - fixed at ``51bd02f``: the range is bounded and checked at both
       corners, and delay cells of ``BUFx2_ASAP7_75t_L`` keep it at
       23.7 ps at SS and 44.4 ps at FF at the tree stage (65.6 ps at FF
       with ``BUFx2_ASAP7_75t_R``, ``clock_plan_2``)
   * - R33
     - The range's shares add up to more than 50 ps: a branch within half
       a delay cell of its target is within 12.9 ps for the plan's 25.8 ps
       cell, so two branches may be 25.8 ps apart, and with registers
       10 ps either side of their branch's mean and 10 ps for the wires the
       range is 55.8 ps. The ``BUFx2_ASAP7_75t_R`` cells of the tree stage
       of ``full_build_2`` give 31.4 ps on average at SS (24.6 to 51.6 ps),
       so 61.4 ps.
     - minor
     - A finer last step (a smaller delay cell, or two cell types) or
       registers within 7 ps of their branch's mean, and the shares
       restated with the measured step.
     - ``scripts/clock_spread.tcl``'s branch report against half the
       measured cell delay
     - fixed in the specification: 10.4 ps for the branches (half a
       20.8 ps cell), 5.4 ps for the registers about their branch's mean
       and 18.4 ps for the wires (``clock_plan_2``)
   * - R34
     - A memory 30 ps ahead of its feeding branch at SS is about 15 ps
       ahead at FF, since the memory's lead is made of delay cells (FF over SS
       0.498), while the memory's 50 ps hold time comes from its
       typical-only view and does not scale. On the placement at FF with
       no skew, 35 of the 168 memory input pins have negative hold slack,
       the worst ``u_capture.g_ram[0].u_sram.u_ram/wd_in[25]`` from
       ``u_capture.sign_capture[25]`` at -12.1 ps. The address pins come
       from another branch: ``u_engine.position[4]`` to ``addr_in[4]`` has
       8.2 ps at no skew, and with that branch up to 50 ps ahead of the
       ``sign_capture`` branch it reads 8.2 + (30 - 50) x 0.5 = -1.8 ps.
     - minor
     - Size the memory's lead from hold at FF (about 32 ps at FF, about 65 ps at
       SS), or keep 30 ps and budget about 50 hold buffers on memory pins,
       and state the memory's lead against every branch that drives its
       pins.
     - flat hold at FF at every memory pin, each memory's clock arrival
       against every driving register (estimates, typical-only memory
       model)
     - fixed in the plan by the second way: the memory's lead stays 30 ps at SS
       with a budget of 60 hold buffers on memory pins; 44 at the tree
       stage, 45 routed (``lane_route_16``, estimates)
   * - R35
     - The plan takes 97.3 ps of setup into the memory pins from
       ``lane_route_14``. In ``full_build_2`` the path
       ``u_crossing.ready`` to ``g_ram[0]/addr_in[3]`` has 43.7 ps at SS,
       and ``g_ram[0]`` is clocked at 479.8 ps against 443.8 ps for the
       ``sign_capture`` registers, so a memory 30 ps ahead of that branch
       moves 66 ps earlier, and the path ends at 43.7 - 66 = -22.3 ps
       unless the hold buffers on it (``hold4050`` to ``hold4052``,
       114.7 ps) go. ``addr_in[1]`` falls from 84.8 to about 18.8 ps.
     - serious
     - Take the move from the current build, not from the memory's lead, and
       recompute setup into the memory pins at SS with that lead and the
       memory hold buffers that remain; if a path stays short, move the
       logic of ``u_crossing.ready`` or register the address beside the
       memories.
     - flat setup at SS into every memory pin after the tree with the new
       lead (estimate)
     - the flow's repairs close setup into the memory pins: global route
       ends at +7.2 ps at SS and the routed top at +0.3 ps before its ECO
       round, all endpoints (``lane_route_16``, estimates); the memory
       pins' own worst figure is not yet read
   * - R36
     - The scan chains are ordered by arrival at SS, while shift hold is
       signed off at FF. Allowed links run from an earlier cluster to a
       later one at FF: ``ring_leaf_1_net`` (439.4 ps SS, 233.9 ps FF) to
       the ``u_engine.g_beat[0].tile_clk`` leaf (443.9, 274.3) is -4.5 ps
       at SS and -40.5 ps at FF, and the ``u_gather.g_tile[1].gather_clk``
       leaf to the ``g_beat[3].tile_clk`` leaf -3.7 ps and -43.0 ps. At no
       skew 1,348 of 2,528 scan inputs already lie under 20 ps at FF, so
       each such link takes hold buffers.
     - minor
     - A lock-up latch on each link between clusters (shift runs at
       100 MHz), or an order by arrival at FF with a band that holds at
       both corners.
     - flat hold at FF in the shift mode, the count of hold buffers that
       drive only scan inputs
     - fixed at ``51bd02f``: the chains are ordered by the fast corner's
       early arrival; 113 links between clusters run to a later one at FF,
       none by more than 5.4 ps, and 249 hold buffers drive only scan
       inputs (2,071 in ``full_build_2``, ``lane_route_16``)
   * - R37
     - "The tiles' registers are clocked up to 40 ps after the top's" does
       not hold: the tile's slow view gives 207.0 ps for
       ``min_clock_tree_path`` and 280.8 ps for ``max_clock_tree_path``
       (122.5 and 172.3 ps at FF), so against a target of the tiles' pins
       plus 280.8 - 40 ps the tiles' earliest registers are 33.8 ps ahead
       of the top's, and tile-to-top paths do not all gain 36 ps of hold.
       The offset nearly doubles at FF (tiles after the top's mean 16.8 ps
       at SS and 31.2 ps at FF in flat timing, ``own_checks_9``). No
       failing path was found from it.
     - minor
     - State the offset as a range from both of the view's clock tree
       paths, at SS and FF.
     - flat timing's clock report for each tile against the top at SS and
       FF
     - open in the specification's text; measured in flat timing of
       ``lane_route_17``: the tiles' registers are clocked 6.1 to 80.6 ps
       after the top's mean at SS and 12.6 to 66.5 ps after it at FF, and
       the worst hold across the boundary is +5.8 ps at FF
   * - R38
     - The plan adds a tile trunk buffer when the tiles' term falls more
       than 8 ps before the target, and one buffer adds about 51 ps. In a
       tree-stage trial the tiles' term was 437.4 ps against a target of
       446.3 ps, one buffer moved it to 488.6 ps, the tiles' registers ran
       42 ps after the top's target, and 135 tile pins lay under the hold
       margin before repair, 9 of them below zero (``clock_plan_2``).
     - minor
     - A tile trunk buffer is kept only where it brings the tiles' term
       nearer the target.
     - the tree stage's line of the tiles' term and the hold endpoints at
       tile pins before repair
     - fixed at ``6c6c860``; no buffer is added and no tile pin lies under
       the margin before repair at the tree stage (``clock_plan_2``)

R38 was found while the plan was built, in the tree-stage trials of
``clock_plan_2``.
