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

The picture is the routed top of run `lane_route_14` (cells coloured by
unit, `make pictures`); the routed tile of run `tile_route_4` is in
`doc/pictures/ffe_tile_routed.png`. The other pictures in `doc/pictures`
belong to the floorplan records that name them (`lane_floorplan_3`,
`lane_floorplan_4`, `tile_grt_4`).

**Status: not signed off.** Both levels end `SIGNOFF PASS` with the
release bars (`runs/release_1.rst`, at `9609ece`): the tile on run
`tile_route_4` (28 checks pass) and the top on run `lane_route_14` (30
pass, 29 in the recorded run). Flat timing of the whole macro passes at
both corners in both modes. The project's own checks pass except the
partial-load power ratio (70.12% at TT and 72.2% at SS against 70%,
`own_checks_8`), which three attempts have not brought under its limit,
so the design is not signed off (see Open). Release 1.0 is made from these
databases. The RTL is frozen at commit `4b624df`.

Tile figures come from `tile_route_4`, top figures from `lane_route_14`,
own checks from `own_checks_8` and hand-off views from `handoff_6`, unless
the table says otherwise. Figures of the top rest on the memory's
typical-only timing view and are estimates.

The top's flow blocks M2 to M6 over the tile row, so that the nets between
the bands cross on M7, with 16x drivers set before the global route
(`runs/lane_grt_4.rst`). The tile's master takes the class CORE for each
global route call, since the installed global router blocks M7 over an
instance of class BLOCK (`runs/lane_route_12.rst`). The ECO round routes
the die afresh along its guides, with the crossing nets held from its
repairs. One `make signoff` in a clean checkout rebuilt both levels from
synthesis to the databases of `tile_route_4` and `lane_route_14`, equal by
sha256, and gave the same sign-off verdicts and own-check figures
(`runs/full_build_1.rst`).

## RTL freeze

The RTL of commit `4b624df` is frozen. It follows the freeze at `31aef09`
with one change, called for by flat timing (-176 ps from the tile reset
registers into the tiles' clock-gate enables, `own_checks_2`), the top's
setup (-63.3 ps into the engine's largest clock gate, `lane_route_2`) and
partial-load power (91.3%, `own_checks_2`):

- The tile registers its reset at the pin and again beside each clock-gate
  group, and the engine takes its own reset copies, so that no reset path
  crosses the tile row or a tile in one cycle. The tiles' state resets
  three edges after the top's compute reset. The minimum reset lengths are
  unchanged (48 `clk` cycles, 4 `ring_clk` cycles).
- A tile freeze bit (configuration address 10) holds the error path while
  adaptation is frozen.
- Operand isolation uses kit cells behind `rtl/ffe_isolation.sv`, which
  synthesis keeps ahead of the Booth selection.
- Window slots that feed only disabled taps are held, and the capture
  registers load only for rows that are written.
- The workload's channel covers the equalizer's whole reach, so that no
  tap of any sub-channel converges to zero. The partial-load case disables
  taps 7 to 10.

A later RTL change names the report, review finding or failing test that
calls for it in its commit message.

The top's floorplan is the compact one (`runs/lane_floorplan_4.rst`):
333.72 x 166.86 um (2:1), regions of rows sized from the cells (south band
of 12 rows for the feeder and gather, west band for the crossing, ring and
reset logic, the engine above the memories in the east column, capture
logic between the memory columns, islands of 2 rows along the tiles' north
edges for the beat registers and repeaters), a south channel of 32 rows and
a north channel of 22. Measured cell areas: the tile's cells 3,231.5 um2 and
taps 40.7 um2 in a core of 5,345.1 um2 (61.2%, run `tile_route_4`), and
the top's own cells 2,216.6 um2 and taps 76.4 um2 in rows of 4,176 um2
(54.9%, run `lane_route_14`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| port skew | at most 50 ps at every corner | top 43.2 ps at SS, 37.2 at TT, 33.4 at FF | `lane_route_14` |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +22.0 ps, hold +6.2 ps; top setup +10.3 ps (SS), hold +8.9 ps (FF); flat setup +4.1 ps (SS), hold +8.9 ps (FF) | `tile_route_4`, `lane_route_14`, flat in `own_checks_8` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `tile_route_4`, `lane_route_14` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `lane_route_14` (`scripts/latency.sh`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `tile_route_4`, `lane_route_14` |
| size | about 206,000 placed cells | 212,134 (8 x 24,431 + 16,686) | `tile_route_4`, `lane_route_14` (`scripts/measure_cells.sh`) |
| outline | tile at most 5,700 um2, top at most 58,000 um2 | tile 5,445.9; top 55,684.5 | `tile_route_4`, `lane_route_14` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 61.2% routed with the taps (60.5% without) | `tile_route_4` |
| top utilization | starts at 52% | 54.9% routed (own check window 49 to 60%) | `lane_route_14` |
| SLVT share | at most 32% of cells | 23.6% of the macro (tile 25.0%, top 7.7%) | `lane_route_14` (`scripts/measure_cells.sh`) |
| flops behind clock gates | at least 90% | 97.9% of the macro (top 95.5%) | `lane_route_14` (`scripts/measure_cells.sh`) |
| idle power | at most 15% of full load | 6.9% of the workload's 92.8 mW of standard cells at TT with sign-off's parasitics (6.6% with the memories, an estimate), 13.2% at SS | `own_checks_8` on `tile_route_4` and `lane_route_14` |
| partial-load power | at most 70% of full load | 70.12% at TT, over the limit (66.8% with the memories, an estimate on their typical-only model), 72.2% at SS. Under the limit at 69.98% on `lane_route_9` (`own_checks_6`), which missed sign-off's slew limit, and 91.3% on `31aef09` | `own_checks_8` on `tile_route_4` and `lane_route_14` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.34%, top 1.28% | `tile_route_4`, `lane_route_14` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_4`, `lane_route_14` |
| bench mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30), 80% (16 of 20); tile 93.3% (28 of 30), 75% (15 of 20) with the tile bench, 86.7% and 70% by the lane bench alone | `lane_route_14`, `tile_route_4`, `release_1`, `runs/mutants_1.rst` |

## Release 1.0

Release 1.0 is tagged `v1.0` at commit `148c3bf`. Its release runs
(`runs/release_1.rst`) ran at commit `9609ece`, and the commits after it
up to the tag change records, documents, pictures and the own-check rows
of `signoff/pending` only. One
`make signoff` in a clean checkout of `9acd37f`, whose flow is that of the
tag, rebuilt both databases exactly and gave the same verdicts
(`runs/full_build_1.rst`).

| Level | Run | Verdict with `signoff run --release` |
|---|---|---|
| `ffe_tile` | `tile_route_4` | `SIGNOFF PASS`, 28 passed |
| `ffe_lane` | `lane_route_14` | `SIGNOFF PASS`, 30 passed |

Pending rows (`signoff/pending`), both of the project's own power check:
`power_partial` (70.12% at TT against 70%) and `power_partial_slow`
(72.2% at SS), both from `own_checks_8` on `tile_route_4` and
`lane_route_14`. No row names a sign-off item. Because the partial-load
target is missed, release 1.0 is not signed off.

Hand-off views: `make -j 3 handoff` and `make handoff-check` (run
`handoff_6`) build and read back the GDS, netlist, SPEF at three corners,
SDC of both modes, LEF abstract and Liberty views at three corners of both
levels, and the pin order; `doc/integration.rst` is the integration
reference. Power, IR drop and every path through a memory rest on the
memory's typical-only model and are estimates.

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
    make tile-eco lane-eco    # repair round on a routed database (both final stages read it)
    make -j 3 handoff         # hand-off views of both levels into build/handoff, with a manifest
    make handoff-check        # read the hand-off views back
    make pictures             # routed layout pictures of both levels into doc/pictures
    python3 model/gen_cases.py  # regenerate the bench cases from the model

`make test` took 9.7 minutes on a clean checkout of `c55df48` (CI, 9 of
9 passed), the top starting from the tile's floorplan views
(`views_floorplan`) while the tile places. `make signoff NUM_CORES=8`
took 213 minutes in a clean checkout (`runs/full_build_1.rst`): the tile
to its views 48 minutes, the top to GDS 68 (28 of them in detailed
routing and 30 in the ECO round), the tile's `signoff run` 12 minutes, the
top's 23, and the own checks 62, most of them the power simulation.
`build/` receives every database, and each stage reruns only when the
content of one of its inputs changes.

The own checks (`scripts/own_checks.sh`, run by `make signoff` after both
sign-off runs) cover what the signoff command does not measure:

| Script | Check |
|---|---|
| `scripts/scan_shift.sh` | traces every scan chain of a netlist and flushes it in shift mode |
| `scripts/four_state.sh` | Icarus run of the RTL from all-X: no control output unknown after reset |
| `scripts/rtl_checks.sh` | the testbench's twelve runs on the RTL with checks bound inside the design: no tile transfer in reset, reset values of the tile configuration, synchronizers and correlators, no clock edge on a held window slot or an inactive product register, no readback result loaded one edge after its select (the constraints' two-period paths) |
| `scripts/measure_cells.sh` | SLVT share, flops behind clock gates, utilization and cell area per level |
| `scripts/flat_timing.sh` | both netlists and every SPEF read flat, both modes, slow and fast corners |
| `scripts/power_ratios.sh` | idle and partial-load standard-cell power against the workload's, at the typical corner (`--liberty-corner SS` with `--saif-from` gives the slow corner from the same activity) |
| `scripts/latency.sh` | ADC-to-decision latency from the bench's workload run |

Hand-off views: `make -j 3 handoff` writes, for each level, the GDS (the
top's with the tiles merged in), the netlist, SPEF, the committed SDC of each
mode, a LEF abstract and Liberty views at the slow, typical and fast corners,
and the pin order, with a manifest that gives the commit, each level's
database checksum and run (`HANDOFF_TILE_RUN`, `HANDOFF_LANE_RUN`; `build`
by default), and each file's size and checksum.
The setup and hold arcs of the Liberty views carry the constraints' 5%
derates, and their delay arcs are nominal for the user's own derates.
`scripts/check_handoff.sh` reads them back (`runs/handoff_6.rst`). On the views of `tile_route_4`
and `lane_route_14` the pins and ports read back equal to the DEF, the pin
order file and the netlists, the top's setup arcs from `adc_data[0]` equal
flat timing at all three corners, and its clock-to-output arcs agree within
0.4 ps. The tile's views for the top's own flow and sign-off
(`make tile-views`) time their constraint arcs with the derates in the same
way (`flow/common/view_arcs.tcl`). `doc/integration.rst` holds the
integration notes.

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

- Specification, interface and design review (findings R1 to R27);
  reference model and twelve bench cases; full-size RTL of both levels,
  frozen at `4b624df`; a self-checking testbench that passes all twelve
  runs and the three locked bench goals.
- `SIGNOFF PASS` on both levels: the tile in `tile_route_4`, the top in
  `lane_route_14`, and both with the release bars in `release_1`. The
  antenna check is not applicable at either level, because the kit has no
  antenna rules.
- Outline goals: tile 5,445.9 um2 (goal 5,700), top 55,684.5 um2 (goal
  58,000) with the compact floorplan of `runs/lane_floorplan_4.rst`, the
  top's own cells at 54.9% of their rows (`lane_route_14`).
- Flat timing of the whole macro in both modes at both corners (setup
  +4.1 ps at SS, hold +8.9 ps at FF, `own_checks_8`). The tile views for
  the top carry the constraints' derates on their setup and hold arcs,
  which closed the -18.9 ps of `lane_route_12` (`runs/lane_route_14.rst`).
- Hold at FF: the ECO stage ends with a hold mend that swaps threshold
  flavours without a wire change (`flow/ffe_lane/eco_mend.tcl`, -0.2 to
  +7.7 ps in `runs/lane_route_13.rst`).
- Slew of the nets across the tile row: M2 to M6 are blocked over the row,
  so those nets cross on M7 with 16x drivers (worst 0.282 ns at SS in
  `lane_route_14`, against 0.3595 ns in `lane_route_11`).
- Clock trees: the top's tree along the ring of bands
  (`flow/ffe_lane/ring_tree.tcl`) with shared delay lines that bring every
  branch to one target arrival set from the tiles' clock; port skew 43.2 ps at SS (97.2 ps in
  `lane_route_6`), clock slew 39.9 ps at TT (`lane_route_14`).
- The readback multiplexer's two-period paths, with the bench assertion
  `tb/readback_cycles_check.sv` (268 readbacks in the twelve runs, seen to
  fail on a damaged copy).
- An ECO stage on each level's routed database, which both final stages
  read (`runs/eco_1.rst`, `runs/lane_route_11.rst`, `runs/lane_route_14.rst`).
- Coverage at 100% of lines and branches on both levels, and mutants at or
  above both bars on both levels (`release_1`).
- Scan shift through every chain of the final tile and of the final top
  with its tiles, the four-state simulation, SLVT share, flops behind clock
  gates and utilization (`own_checks_8`).
- One `make signoff` from a clean checkout (`runs/full_build_1.rst`, at
  `9acd37f`): both levels built from synthesis to the recorded databases,
  `SIGNOFF PASS` on both, and the own checks with the figures of
  `own_checks_8`.
- Hand-off views of `tile_route_4` and `lane_route_14` and their read-back
  checks (`runs/handoff_6.rst`), built again from the clean build in
  `full_build_1`, and the integration notes.

## Open

- Design review findings R28 to R31 (`doc/design_review.rst`), from the
  review of the top's clock tree and the blockage over the tile row, which
  took place after they were built: the delay lines' always-on power
  (R28), a target that takes the tile's insertion delay from its own
  sign-off run (R29), the memories' clock source (R30) and the spread of
  the top's register clocks with its 5,005 hold buffers (R31). The design
  passes sign-off and flat timing with each of them.
- Partial-load power at the typical corner: 70.12% of the workload's
  standard-cell power on `lane_route_14` (`own_checks_8`), over the 70%
  limit, so the design is not signed off. It was under the limit on
  `lane_route_6` (69.96%) and `lane_route_9` (69.98%), tops that missed
  sign-off's setup and hold or slew, and the top's closure since then added
  0.14 mW to the partial case and 0.01 mW to the workload. Most of the gap
  is in the tiles, whose clock tree and flops keep 78% and 73% of their
  workload power in the partial case. The top's 320 delay cells and its
  hold buffers are clocked or toggled in every case. A routed trial of the
  top with cheaper delay lines and a lower tree target read 69.97%, under
  the limit by 0.03 points, without a sign-off run
  (`runs/lane_power_trial_1.rst`, from `runs/ring_tree_trials_2.rst`), and
  the flow is not changed on it alone. The tile's tree builder adds
  108 dummy loads to each tile, and without them as well the ratio would
  be 69.94%, a margin within the spread that rebuilds of the top gave
  (`runs/own_checks_8.rst`). Listed in `signoff/pending` with its
  attempts.
- Partial-load power at the slow corner: 72.2% on `lane_route_14`
  (`own_checks_8`), listed in `signoff/pending`. At SS the cells leak
  about 7 times as much as at TT, the same few milliwatts in every case.
  The project judges the ratios at the typical corner.
- Surviving mutants of `release_1`. The top keeps 4 of 30 and 4 of 20: a
  window slot's `needed` term, a window slot's reset term, a tile's step
  reset, the readback acknowledge synchronizer's reset, and four
  product-register terms. The tile, by the lane bench alone, keeps 4 of 30
  and 6 of 20. The tile bench `tb/ffe_tile_tb.sv` drives the tile on its
  own ports and also catches the freeze write's valid term, the level 3
  reset value and the slicer reset (`runs/mutants_1.rst`). It leaves a
  product clock gate's test enable, three window slot gate terms, two
  reset values of a product register's `live` bit and a product's
  zero-operand term. Each survivor is a power feature whose extra load or
  lost clear is overwritten before it is read, or a reset value that the
  first transfer or a minimum-length reset always replaces, so no bench at
  the ports can show it. The checks that `scripts/rtl_checks.sh` binds
  inside the design fail on copies patched like five of six survivors
  tried (all but the readback acknowledge synchronizer's reset), which the
  sign-off mutant check cannot count.
