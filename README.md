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

![ffe_lane routed: eight tiles in a row, the memories in the east column, the top's logic in the south channel, the north band and the east column](doc/pictures/ffe_lane_routed.png)

The picture is the routed top of run `lane_route_2`; the routed tile of run
`tile_route_3` is in `doc/pictures/ffe_tile_routed.png`.

**Status: not signed off.** The RTL is frozen at commit `4b624df` (see
below), and no routed run of that RTL exists yet. The last routed runs are
of the RTL of `31aef09`: the tile's run `tile_route_3` ends `SIGNOFF OPEN`
(25 checks pass, DRC, LVS, setup, hold and IR drop among them; only the
clock slew of 8 ungated flops at the typical corner is open), and the top's
run `lane_route_2` ends `SIGNOFF OPEN` (26 checks pass, DRC, LVS, IR drop,
routing, crossings, equivalence, gate-level simulation and the record among
them, while setup, hold, data and clock slew, port skew and the outline
goal miss). Tile figures from `tile_route_3` were built with the flow of
`3e3015e`, top figures from `lane_route_2` with the same flow, judged with
the constraints of `5bdb8a4` and the sign-off configuration of `0c891c9`.
The revised tile was taken to global route only (`tile_grt_4`: 5,445.9
um2, no overflow, setup +16.0 ps, hold +12.0 ps on the repair's
estimates). Every miss is listed in `signoff/pending` and described in
`runs/`. Figures of the top rest on the memory's typical-only timing view
and are estimates.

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

The outline of `lane_route_2` is 346.68 x 173.34 um (2:1), against the
goal of 58,000 um2. Measured cell areas: tile 3,282 um2 in a core of 5,424
um2 (61.3%, run `tile_route_3`); the top's own logic 1,984 um2 in rows of
6,259 um2 (32.8%, run `lane_route_2`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +0.9 ps, hold +11.0 ps; top setup -63.3 ps on 5 clock-gate enables, hold -10.6 ps on 50 endpoints (FF) | `tile_route_3`, `lane_route_2` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `tile_route_3`, `lane_route_2` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `lane_route_2` (`scripts/latency.sh`, `own_checks_2`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `tile_route_3`, `lane_route_2` |
| size | about 206,000 placed cells | 212,626 (8 x 24,854 + 13,794) | `tile_route_3`, `lane_route_2` |
| outline | tile at most 5,700 um2, top at most 58,000 um2 | tile 5,478.6 (5,445.9 for the revised RTL, `tile_grt_4`); top 60,093.5 (missed, see Open) | `tile_route_3`, `lane_route_2` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 61.3% routed | `tile_route_3` |
| top utilization | starts at 52% | 32.8% routed (missed, see Open) | `lane_route_2` |
| SLVT share | at most 32% of cells | 21.3% of the macro (tile 22.2%, top 8.5%) | `own_checks_2` |
| flops behind clock gates | at least 90% | 98.5% of the macro (tile 98.9%, top 95.9%) | `own_checks_2` |
| idle power | at most 15% of full load | 7.0% | `own_checks_2` |
| partial-load power | at most 70% of full load | 91.3% on the RTL of `31aef09` (missed, see Open); not yet measured on `4b624df` | `own_checks_2` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.33%, top 1.22% | `tile_route_3`, `lane_route_2` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_3`, `lane_route_2` |
| bench mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30), 75% (15 of 20); tile 86.7% (26 of 30), 70% (14 of 20), on the RTL of `4b624df` | CI on `4b624df` |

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

`make test` took 23.6 minutes on a clean checkout of `4b624df` (CI, 10 of 10 passed), with other runs on the machine; the slowest steps were tile placement (728 s) and the mutants beside it. `make signoff` takes
several hours: the tile to GDS about 80 minutes on 6 to 8 threads, the top
about 65, each `signoff run` 15 to 30 minutes, and the own checks about an
hour. `build/` receives every database; each stage reruns only when the
content of one of its inputs changes.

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
`scripts/check_handoff.sh` reads them back. On the views of `tile_route_3`
and `lane_route_2` the pins and ports read back equal to the DEF, the pin
order file and the netlists, while the top's Liberty arcs miss flat timing
by up to 29.5 ps (setup from `adc_data[0]` at SS), since the timing model
carries no OCV derate. `doc/integration.rst` holds the integration notes.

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
- Line and branch coverage at 100% and mutants above both bars on the top
  for the RTL of `4b624df`, run in CI.
- Scan: two chains in each tile, two `clk` chains and one `ring_clk` chain
  at the top, stitched by placement; the scan shift simulation passed every
  chain of the final tile and all 19 chains of the final top (17,132 flops)
  of `tile_route_3` and `lane_route_2`, and fails on a cut chain.
- Four-state simulation: no control output unknown after each reset.
- ADC-to-decision latency of 8 cycles from the bench (`scripts/latency.sh`).
- Both levels of the RTL of `31aef09` taken to GDS and through a whole
  `signoff run` in both modes at every corner, both ending `SIGNOFF OPEN`.
- SLVT share and flops behind clock gates, for each level and the macro.
- Hand-off views and their read-back checks (`make handoff`,
  `scripts/check_handoff.sh`), and the integration notes.
- An ECO stage on the routed database of each level; the tile's final stage
  reads it (`runs/eco_1.rst`).
- Clock gates are moved to the centre of their loads before the tree is
  built (`runs/clock_tree_3.rst`), and the tile's timing views now carry
  the extracted wires, which they had left out.

## Open

- No routed run of the RTL of `4b624df` yet: both levels are to be rebuilt
  (`make signoff`), with the tile's global route of `tile_grt_4` as the
  starting point. Sign-off, flat timing, power ratios, scan shift and the
  four-state simulation were not run on it.
- Tile (run `tile_route_3`): 8 ungated flops see up to 92.3 ps of clock
  slew at TT against 60 ps. The tree builder splits their leaf only down to
  15 sinks and never clusters it by diameter (`runs/clock_tree_3.rst`), so
  `flow/common/clock_leaves.tcl` buffers such loads after the tree (39 ps on
  the placed trial).
- Top (run `lane_route_2`): setup misses by 63 ps at SS on 5 clock-gate
  enables, hold by 10.6 ps at FF on 50 paths inside the engine, 71 data
  pins exceed the slew limit (worst 0.55 ns on the beat direction nets along
  the tile row), 122 clock pins exceed 60 ps at TT and 17 port registers
  exceed the port skew. The engine's reset copies and the gate placement
  address the first; the top's ECO stage is written but its detailed route
  re-routed every net and did not converge (`runs/eco_1.rst`), so the top's
  final stage still reads the route stage.
- Outline and utilization of the top: 60,093.5 um2 against 58,000 and 32.8%
  of its rows against 52%. The compact floorplan (55,684.5 um2, regions
  sized from the cells, `runs/lane_floorplan_3.rst`, scripts on branch
  `compact-floorplan`) overflowed at global route; the design review of its
  plan (R22 to R27) found the north channel at 114% of its tracks.
- Flat timing across the hierarchy fails on `tile_route_3` with
  `lane_route_2` (setup -176 ps into the tiles' clock-gate enables, hold
  -43 ps at SS). The reset pipeline of `4b624df` and the corrected tile
  views are not yet built into a top.
- Partial-load power at 91.3% of full load against 70% on the RTL of
  `31aef09` (design review finding R13). The second attempt is in the RTL
  of `4b624df` and waits for routed netlists to be measured.
- The hand-off views' Liberty setup arcs miss flat timing by up to 29.5 ps,
  since the timing model leaves out the 5% OCV derate.
- Surviving mutants on the RTL of `4b624df`: a stuck reset in a tile's step
  register, the readback acknowledge synchronizer's reset, a window slot's
  load term and its reset term (both change only power), and in control the
  clock-gate enables of product registers and a correlator loop bound. The
  bench at the ports cannot see them; `scripts/rtl_checks.sh` catches six
  of them on patched copies of the RTL (step reset, synchronizer reset,
  window reset, zero-tap product gate, correlator loop and open slot gates),
  while the remaining product-gate enable survivors were not tried. The
  sign-off mutant check cannot count what that script catches, because it
  runs the bench without checks bound into the design.
