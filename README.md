# Sepiolite-FFE

Sepiolite-FFE is the receive equalizer-calibrator of one lane of a PCIe 6.0
retimer, built as a hard macro in ASAP7 for 1.0 GHz. Each cycle it takes 32
samples of 7 bits from the lane's time-interleaved ADC, equalizes each of the
32 sub-channels with its own 11-tap feed-forward equalizer, slices every
symbol to a PAM4 decision and returns 64 decision bits. The taps adapt by
block sign-sign LMS from a 256-cycle capture of sample and error signs held
in four 256x32 SRAMs. A register ring slice on its own 125 MHz clock carries
thresholds, levels, step size, tap enables, freeze and readback.

The macro has two levels: the top `ffe_lane` (sample feeder, decision gather,
capture buffers, adaptation engine, ring slice, configuration crossing) and
the tile `ffe_tile` (four equalizers, slicers and tap integrators), hardened
once and placed eight times.

![ffe_lane routed: eight tiles in a row, the engine above the memories in the east column, crossing and reset logic in the west band, feeder and gather along the south edge](doc/pictures/ffe_lane_routed.png)

The picture is the routed top of run `lane_route_4` (cells coloured by
unit); the routed tile of run `tile_route_4` is in
`doc/pictures/ffe_tile_routed.png`.

**Status: not signed off.** The RTL is frozen at commit `4b624df`. The
tile's run `tile_route_4` ends `SIGNOFF PASS` (27 checks pass). The top's
run `lane_route_4` ends `SIGNOFF OPEN` on setup, hold, data slew and port
skew (the full run, made before two stale pending rows were removed,
printed `SIGNOFF FAIL` on those two rows alone; see `runs/lane_route_4.rst`). Tile figures come from
`tile_route_4` (built at `7a07454`, judged at `937d07d`), top figures from
`lane_route_4` (built at `937d07d` with the final stage's net renaming,
judged with the pending list of the commit that adds that record). Every miss is listed in `signoff/pending` and
described in `runs/`. Figures of the top rest on the memory's typical-only
timing view and are estimates.

## RTL freeze

The RTL of commit `4b624df` is frozen. It follows the freeze at `31aef09`
with one change, called for by flat timing (-176 ps from the tile reset
registers into the tiles' clock-gate enables, `own_checks_2`), the top's
setup (-63.3 ps into the engine's largest clock gate, `lane_route_2`) and
partial-load power (91.3%, `own_checks_2`):

- the tile registers its reset at the pin and again beside each clock-gate
  group, and the engine takes its own reset copies, so that no reset path
  crosses the tile row or a tile in one cycle; the tiles' state resets three
  edges after the top's compute reset, and the minimum reset lengths are
  unchanged (48 `clk` cycles, 4 `ring_clk` cycles);
- a tile freeze bit (configuration address 10) holds the error path while
  adaptation is frozen;
- operand isolation by kit cells behind `rtl/ffe_isolation.sv`, which
  synthesis keeps ahead of the Booth selection;
- window slots that feed only disabled taps are held, and the capture
  registers load only for rows that are written;
- the workload's channel now covers the equalizer's whole reach, so that no
  tap of any sub-channel converges to zero, and the partial-load case
  disables taps 7 to 10.

A later RTL change names the report, review finding or failing test that
calls for it in its commit message.

The top's floorplan is the compact one (`runs/lane_floorplan_4.rst`):
333.72 x 166.86 um (2:1), regions of rows sized from the cells (south band
of 12 rows for the feeder and gather, west band for the crossing, ring and
reset logic, the engine above the memories in the east column, capture
logic between the memory columns, islands of 2 rows along the tiles' north
edges for the beat registers and repeaters), a south channel of 32 rows and
a north channel of 22. Measured cell areas: tile 3,231.5 um2 in a core of
5,345.1 um2 (60.5%, run `tile_route_4`); the top's own logic 2,219.3 um2
and taps in rows of 4,176 um2 (55.0%, run `lane_route_4`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +22.0 ps, hold +6.2 ps; top setup -81.1 ps on 5 readback endpoints (SS), hold -31.2 ps on 18 tile reset pins (FF) | `tile_route_4`, `lane_route_4` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `tile_route_4`, `lane_route_4` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `lane_route_4` (`scripts/latency.sh`, `own_checks_3`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `tile_route_4`, `lane_route_4` |
| size | about 206,000 placed cells | 212,121 (8 x 24,431 + 16,673) | `tile_route_4`, `lane_route_4` (`scripts/measure_cells.sh`) |
| outline | tile at most 5,700 um2, top at most 58,000 um2 | tile 5,445.9; top 55,684.5 | `tile_route_4`, `lane_route_4` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 60.5% routed | `tile_route_4` |
| top utilization | starts at 52% | 55.0% routed (own check window 49 to 60%) | `lane_route_4` |
| SLVT share | at most 32% of cells | 23.6% of the macro (tile 25.0%, top 7.6%) | `lane_route_4` (`scripts/measure_cells.sh`) |
| flops behind clock gates | at least 90% | 97.9% of the macro (top 95.5%) | `lane_route_4` (`scripts/measure_cells.sh`) |
| idle power | at most 15% of full load | 6.7% of 92.3 mW (standard cells, workload, TT; 6.4% with the memories, an estimate) | `own_checks_3` on `tile_route_4` and `lane_route_4` |
| partial-load power | at most 70% of full load | 69.9% (66.6% with the memories, an estimate on their typical-only model); was 91.3% on `31aef09` | `own_checks_3` on `tile_route_4` and `lane_route_4` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.34%, top 1.28% | `tile_route_4`, `lane_route_4` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_4`, `lane_route_4` |
| bench mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30), 75% (15 of 20); tile 86.7% (26 of 30), 70% (14 of 20) | `tile_route_4`, `lane_route_4` |

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

    make test                 # the checks that CI runs (.ci/run calls it)
    make signoff              # both levels to GDS, signoff on each, then the own checks
    make tile-final           # tile: synthesis to GDS (stages synth ... final)
    make tile-views           # tile LEF and Liberty (slow, typical, fast) for the top
    make lane-final           # top: synthesis to GDS against the tile's views
    make tile-check lane-check  # floorplan checks of the placed levels
    make tile-eco lane-eco    # repair round on a routed database (the tile's final stage reads it)
    make -j 3 handoff         # hand-off views of both levels into build/handoff, with a manifest
    make handoff-check        # read the hand-off views back
    python3 model/gen_cases.py  # regenerate the bench cases from the model

`make test` took 18.0 minutes on a clean checkout of `75bbf40` (CI, 9 of
9 passed), with a top route running beside it; the top now starts from the
tile's floorplan views (`views_floorplan`) while the tile places. `make
signoff` takes several hours on 8 to 10 threads: the tile to its views
about 65 minutes, the top about 80, the tile's `signoff run` 33 minutes and
the top's 46, and the own checks about 50 minutes (most of it the power
simulation). `build/` receives every database; each stage reruns only when
the content of one of its inputs changes.

The own checks (`scripts/own_checks.sh`, run by `make signoff` after both
sign-off runs) cover what the signoff command does not measure:

| Script | Check |
|---|---|
| `scripts/scan_shift.sh` | traces every scan chain of a netlist and flushes it in shift mode |
| `scripts/four_state.sh` | Icarus run of the RTL from all-X: no control output unknown after reset |
| `scripts/rtl_checks.sh` | the testbench's twelve runs on the RTL with checks bound inside the design: no tile transfer in reset, reset values of the tile configuration, synchronizers and correlators, no clock edge on a held window slot or an inactive product register |
| `scripts/measure_cells.sh` | SLVT share, flops behind clock gates, utilization and cell area per level |
| `scripts/flat_timing.sh` | both netlists and every SPEF read flat, both modes, slow and fast corners |
| `scripts/power_ratios.sh` | idle and partial-load standard-cell power against the workload's |
| `scripts/latency.sh` | ADC-to-decision latency from the bench's workload run |

Hand-off views: `make -j 3 handoff` writes, for each level, the GDS (the
top's with the tiles merged in), the netlist, SPEF, the committed SDC of each
mode, a LEF abstract and Liberty views at the slow, typical and fast corners,
and the pin order, with a manifest naming the run and commit of each file.
`scripts/check_handoff.sh` reads them back (`runs/handoff_2.rst`). On the views of `tile_route_4`
and `lane_route_4` the pins and ports read back equal to the DEF, the pin
order file and the netlists, and the clock-to-output arcs agree with flat
timing within 5 ps, while the top's Liberty setup arcs miss flat timing by
up to 28.7 ps (from `adc_data[0]` at SS), since the timing model carries no
OCV derate. `doc/integration.rst` holds the integration notes.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench, its generated cases, own-check benches |
| `constraints/` | SDC per level, both modes |
| `flow/` | flow library (`common`) and per-level settings and scripts |
| `scripts/` | test and own-check drivers |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table, run records and the recorded sign-off figures |

## Closed

- Specification, interface and design review documents (review findings
  R1 to R27, the last six from the review of the compact top floorplan);
  reference model and twelve bench cases; full-size RTL of both levels,
  frozen at `4b624df`; self-checking testbench passing all twelve runs with
  the three locked bench goals met.
- The tile: `SIGNOFF PASS` in run `tile_route_4` (`runs/tile_route_4.rst`),
  its outline 5,445.9 um2 within the 5,700 goal.
- The top's compact floorplan: 55,684.5 um2 within the 58,000 goal, the
  top's own cells at 55.0% of their rows within the window of 49 to 60%,
  routed with no detailed-route violation (`runs/lane_floorplan_4.rst`,
  `runs/lane_route_4.rst`). The north channel of the first trial overflowed
  (design review R22); 22 rows cleared it.
- The top's clock tree: delay buffers that the tree builder put at the root
  of the free registers' tree are taken out after the tree is built, which
  took the free registers from 132 ps after the gated ones to 3.5 ps (SS
  means) and the tree stage from -86.6 to +15.3 ps of setup
  (`runs/lane_route_3.rst`). Clock slew at the typical corner passes on
  both levels.
- Line and branch coverage at 100% on both levels; mutants at or above
  both bars on both levels.
- Scan: two chains in each tile, two `clk` chains and one `ring_clk` chain
  at the top, stitched by placement; the scan shift simulation
  flushed both chains of the final tile (1,835 flops) and all 19 chains of
  the final top with its tiles (17,233 flops) of `tile_route_4` and
  `lane_route_4` (`own_checks_3`).
- Four-state simulation: no control output unknown after each reset
  (`scripts/four_state.sh` on `937d07d`).
- SLVT share, flops behind clock gates and the top's utilization
  (`scripts/measure_cells.sh` on `lane_route_4`).
- Hand-off views and their read-back checks (`make handoff`,
  `scripts/check_handoff.sh`) on `tile_route_4` and `lane_route_4`: pins
  and ports read back equal; the integration notes.
- An ECO stage on the routed database of each level; the tile's final stage
  reads it (`runs/eco_1.rst`).

## Open

- Top (run `lane_route_4`, `SIGNOFF OPEN` with the pending list of this
  commit; the full run, made with the previous list, failed only on two of
  its rows that no longer fail, and `signoff run --only
  clocks,levels,slack,electrical` with the new list gives OPEN on exactly
  the rows below):
  - setup misses by 81.1 ps at SS on 5 endpoints, all from the readback
    select through its fan-out buffers into the 98-bit readback multiplexer
    in the west band, whose data come from the tiles over the north channel;
  - hold misses by 31.2 ps at FF (18 endpoints) and 19.3 ps at TT (2), all
    at the tiles' `rst_n` pins, each fed by its reset register behind one
    inverter against the tile's 84 ps hold arc;
  - 50 data pins exceed the slew limit at SS (worst 0.516 ns), among them
    the readback multiplexer's last gate;
  - 59 of 292 port registers exceed the port skew at SS (worst
    `u_gather.dec_valid`, 97.8 ps late), 3 at TT and 2 at FF; the cause is
    not yet traced.
  The repair on the routed database (`flow/ffe_lane/eco.tcl`) repaired all
  of them on estimates, but its detailed route in a session of its own
  re-routed the whole die and was stopped with over 216,000 violations
  (`runs/eco_2.rst`, as `runs/eco_1.rst`). Untried: a full detailed route
  from kept guides after the repair, or the repair inside the route stage's
  session. The readback multiplexer's setup and slew would also go with the
  readback chained along the tile islands (design review R22's first fix,
  an RTL change).
- Flat timing across the hierarchy fails (`own_checks_3`): setup -81.1 ps
  at SS on 11 endpoints (the readback multiplexer, the capture result
  gate's enable, three feeder retime gates), hold -17.7 ps at SS and -42.4
  ps at FF from the top's tile reset and beat registers into the tiles.
  The tiles are now clocked 97.9 ps after the top's registers at SS (54.3 at
  FF): the tile trunk's two delay buffers were set when the tiles ran 60 ps
  ahead, before the free registers' tree was trimmed by about 130 ps. The
  next run is to drop them (`TILE_TRUNK_DELAY`, about 31 ps each); that
  change is on branch `tile-trunk` and its run did not reach routing.
- The hand-off views' Liberty setup arcs miss flat timing by up to 28.7 ps
  (`adc_data[0]` at SS), since the timing model leaves out the 5% OCV
  derate (`scripts/check_handoff.sh` on `tile_route_4` and `lane_route_4`).
- The beat repeaters that `flow/ffe_lane/rows.tcl` places share their names
  with their output nets; the final stage renames those nets before any
  netlist is written, and the repeater step itself still gives them the
  clashing names.
- Surviving mutants. Tile (`tile_route_4`, 26 of 30 and 14 of 20 in
  control): a clock gate's test enable, the freeze write's valid term, two
  window slot gate terms (reset and load), a level constant's reset value,
  two product registers' reset value, a product's active term and the
  slicer reset. Top (`lane_route_4`, 26 of 30 and 15 of 20): a window slot's
  `needed` term, a tile's step register reset, the readback acknowledge
  synchronizer's reset, a window slot's reset term, a correlator loop bound
  and four product-gate terms (active, enable, load). The
  bench at the ports cannot see them; `scripts/rtl_checks.sh` catches six
  of the earlier survivors on patched copies of the RTL, and the sign-off
  mutant check cannot count what that script catches, because it runs the
  bench without checks bound into the design.
