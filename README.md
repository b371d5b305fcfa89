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

**Status: not signed off.** The RTL is frozen at commit `31aef09` (see
below). The tile's run `tile_route_3` ends `SIGNOFF OPEN`: 25 checks pass,
DRC, LVS, setup, hold and IR drop among them, and only the clock slew of 8
ungated flops at the typical corner is open. The top's run `lane_route_2` ends
`SIGNOFF OPEN` (repeated with the pending rows brought up to date): 26
checks pass, DRC, LVS, IR drop, routing, crossings, equivalence, gate-level
simulation and the record among them, while setup, hold, data and clock
slew and port skew miss, and its link to the tile stays open on the tile's
clock slew. Every miss is listed in `signoff/pending` and described in
`runs/`. Tile figures come from `tile_route_3`, built with the RTL of
`31aef09` and the flow of `3e3015e`. Top figures come from `lane_route_2`,
built with the same RTL and flow and judged with the constraints of
`5bdb8a4` and the sign-off configuration of `0c891c9`; the own checks ran on
both runs' outputs. `flow/common/clock_leaves.tcl` and
`TILE_TRUNK_DELAY = 2` are committed but take part only from the next run. Figures of the top
rest on the memory's typical-only timing view and are estimates.

## RTL freeze

The RTL of commit `31aef09` is frozen. Its last changes came from the
four-state simulation (Icarus-compatible tables and selects), review
findings R20 and R21 (readback settling and the complete-block flag), the
tile's update-beat timing and the top's clock tree report (one clock gate
per tile for the beat registers). A later RTL change names the report,
review finding or failing test that calls for it in its commit message. The
one planned is for partial-load power (see Open).

The outline reached is 344.52 x 172.26 um (2:1), set by the row of eight
tiles and the channels. Measured cell areas: tile 3,282 um2 in a core of
5,424 um2 (61.3%, run `tile_route_3`); the top's own logic 1,984 um2 in rows of 6,259 um2 (32.8%,
run `lane_route_2`), and 8 x 3,282 + 1,984 = 28,240 um2 of cells with four
memories in a core of 59,533 um2.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +0.9 ps, hold +11.0 ps; top setup -63.3 ps on 5 clock-gate enables, hold -10.6 ps on 50 endpoints (FF) | `tile_route_3`, `lane_route_2` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `tile_route_3`, `lane_route_2` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `lane_route_2` (`scripts/latency.sh`, `own_checks_2`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `tile_route_3`, `lane_route_2` |
| size | about 206,000 placed cells | 212,626 (8 x 24,854 + 13,794) | `tile_route_3`, `lane_route_2` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 61.3% routed | `tile_route_3` |
| top utilization | starts at 52% | 32.8% routed (missed, see Open) | `lane_route_2` |
| SLVT share | at most 32% of cells | 21.3% of the macro (tile 22.2%, top 8.5%) | `own_checks_2` |
| flops behind clock gates | at least 90% | 98.5% of the macro (tile 98.9%, top 95.9%) | `own_checks_2` |
| idle power | at most 15% of full load | 7.0% | `own_checks_2` |
| partial-load power | at most 70% of full load | 91.3% (missed, see Open) | `own_checks_2` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.33%, top 1.22% | `tile_route_3`, `lane_route_2` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_3`, `lane_route_2` |
| bench mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30), 75% (15 of 20); tile 93% (28 of 30), 75% (15 of 20) | `tile_route_3`, `lane_route_2` |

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
    python3 model/gen_cases.py  # regenerate the bench cases from the model

`make test` took about 25 minutes on a clean checkout. `make signoff` takes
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
| `scripts/measure_cells.sh` | SLVT share, flops behind clock gates, utilization and cell area per level |
| `scripts/flat_timing.sh` | both netlists and every SPEF read flat, both modes, slow and fast corners |
| `scripts/power_ratios.sh` | idle and partial-load standard-cell power against the workload's |
| `scripts/latency.sh` | ADC-to-decision latency from the bench's workload run |

Hand-off views: the GDS, DEF, netlist and SPEF of each level are written to
`build/LEVEL/final/`, the tile's LEF and Liberty to `build/ffe_tile/views/`,
the pin order to `build/ffe_lane/pin_order.txt`, and the constraints are
`constraints/*.sdc` (the flow's own `6_final.sdc` carries a false path on
`scan_en` that only its repair uses).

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
  R1 to R21); reference model and twelve bench cases; full-size RTL of both
  levels, frozen at `31aef09`; self-checking testbench passing all twelve
  runs with the three locked bench goals met.
- Line and branch coverage at 100% on both levels, run in CI; mutants above
  both bars at both levels.
- Scan: two chains in each tile, two `clk` chains and one `ring_clk` chain
  at the top, stitched by placement; the scan shift simulation passes every
  chain of the final tile and all 19 chains of the final top with its eight
  tiles (17,132 flops), and fails on a cut chain.
- Four-state simulation: no control output unknown after each reset.
- ADC-to-decision latency of 8 cycles from the bench (`scripts/latency.sh`).
- Both levels taken to GDS and through a whole `signoff run` in both modes
  at every corner, both ending `SIGNOFF OPEN`. The tile passes every check
  but its clock slew at TT. The top passes DRC, LVS, routing, IR drop (1.22%), crossings, macros,
  equivalence, gate-level simulation, power, the bench, coverage and
  mutants.
- SLVT share and flops behind clock gates, for each level and the macro.

## Open

- Tile (run `tile_route_3`): 8 ungated flops see up to 92.3 ps of clock
  slew at TT against 60 ps, on two leaf nets of about 90 um.
  `flow/common/clock_leaves.tcl` buffers such loads after the tree in the
  next run (39 ps on a trial).
- Top (run `lane_route_2`): setup misses by 63 ps at SS on 5 clock-gate
  enables, whose reset term is launched behind the tree's 250 ps of delay
  buffers while the large gates are clocked early; hold misses by 10.6 ps at
  FF on 50 paths inside the engine; 71 data pins exceed the slew limit
  (worst 0.55 ns on the beat direction nets along the tile row); 122 clock
  pins exceed 60 ps at TT and 17 port registers exceed the port skew, on
  the beat registers' long leaf nets. `runs/lane_route_2.rst` gives the
  causes; the next run takes `clock_leaves.tcl` and two delay buffers ahead
  of the tile trunk, and a repair on the routed database is still to be
  written.
- Flat timing across the hierarchy fails: setup by 176 ps at SS from the
  top's tile reset registers into each tile's clock-gate enables, hold by
  43 ps at SS and 34 ps at FF, and the tiles' registers are clocked 60 ps
  ahead of the top's (`runs/own_checks_2.rst`).
- Partial-load power at 91.3% of full load against 70% (design
  review finding R13). At full load the far taps are zero about half the
  time and already cost little, and 84% of the partial-load power is in
  units that run alike in both cases. Keeping the operand isolation through
  synthesis, gating the window slots of disabled taps, holding the error
  path while frozen and loading the capture registers only for written
  rows are estimated to reach about 83.5%; the limit looks out of reach
  with this architecture, workload and partial case.
- Top utilization: 32.8% routed against the starting target of 52%; the
  top's own logic is about 10,000 cells against an estimate of 14,000, and
  the outline is fixed by the tile row (`signoff/pending`).
- The locked limits plan 48,000 cells for the tile and 28,000 for the top,
  twice the requirement's figures (`signoff/pending`).
- Surviving mutants: the top's survivors are a stuck reset in a tile's step
  register, the compute reset synchronizer in the correlator clear and the
  readback acknowledge synchronizer's reset, and the control survivors are
  clock-gate enables of product registers (a gate that stays open changes
  only power). No test kills them yet.
