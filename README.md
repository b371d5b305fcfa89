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

The picture is the routed top of run `full_build_2`, drawn by
`make pictures` from its database, which equals that of `full_build_4`.
The routed tile of the same run is in `doc/pictures/ffe_tile_routed.png`,
with its four equalizers, tap integrators, slicers, window slots and
configuration. Cells are coloured by unit, as the legend under each picture
gives. A cell that keeps its RTL name takes the unit from the name, and any
other cell takes the unit held by most of the registers that its output
reaches, or the clock tree when it drives clock pins. The other pictures in
`doc/pictures` belong to the floorplan records that name them
(`lane_floorplan_3`, `lane_floorplan_4`, `tile_grt_4`).

**Status: release 1.1 is signed off at the typical corner, and release
1.2 is in preparation (see below).** In release 1.1 both levels end
`SIGNOFF PASS` with the release bars (`runs/release_2.rst`): the tile on
the database of run `full_build_2` (28 checks pass) and the top on that of
the same run (30 pass). Flat timing of the whole macro passes at both
corners in both modes, and the project's own checks pass, 9 of 9
(`own_checks_9`), the partial-load power ratio among them at 69.73% of
the workload against 70%. Measured at the slow corner, the partial-load
ratio is 71.9%, over the limit; the project judges the ratios at the
typical corner, the corner of sign-off's power check, and lists the
slow-corner figure as open in `signoff/pending` (see Open). Release 1.1 is
made from these databases. The RTL is frozen at commit `4b624df`.
One uninterrupted `make signoff` in a clean checkout of `8905df6` on a new
machine (`runs/full_build_4.rst`) built the same databases again, equal by
sha256, ended `SIGNOFF PASS` on both levels (tile 27 checks, top 29) and
passed the own checks, 9 of 9, with exit status 0 in 184 minutes.

Tile and top figures come from run `full_build_2` (a clean checkout of
`cc3b8a0`, with the ECO stage's setup mend of `0d7a9d2`), its recorded
sign-off runs (figures committed at `ab47397`), own checks from `own_checks_9` and
hand-off views from `handoff_7`, unless the table says otherwise; run
`full_build_4` (a clean checkout of `8905df6`, figures committed at
`290ec79`) gave the same databases and figures, and `handoff_8` the
same hand-off read-back. Figures
of the top rest on the memory's typical-only timing view and are
estimates.

The top's flow blocks M2 to M6 over the tile row, so that the nets between
the bands cross on M7, with 16x drivers set before the global route
(`runs/lane_grt_4.rst`). The tile's master takes the class CORE for each
global route call, since the installed global router blocks M7 over an
instance of class BLOCK (`runs/lane_route_12.rst`). The ECO round routes
the die afresh along its guides, with the crossing nets held from its
repairs, and ends with two mends that swap threshold flavours without a
wire change: setup on paths into clock gates, which the round's setup
repair does not take as endpoints, and hold.

## Release 1.2 in preparation

The flow on `main` has moved past release 1.1 and is not yet built end to
end. Release 1.1 is rebuilt from its own commit: `git checkout 2f87d4b`,
`build/` emptied or linked to an empty folder, then `make signoff`. Its
testbench and limits are the locked ones of today.

Two changes are in the flow, each built so far on the other level of
release 1.1:

- The top's clock plan (specification, Clock plan; design review R30 to
  R38). Clock gates whose own tree spreads their registers over more than
  10 ps are split into clusters with a copy of the gate each, every branch
  of the ring tree takes its delay line through a cell of its own, the
  delay lines use `BUFx2_ASAP7_75t_L`, each memory hangs on the delay line
  of the gate that feeds it, 30 ps ahead of it (R30), and the scan chains
  are stitched again after the tree, cluster by cluster in the order of the
  fast corner's arrival. The top's `clk` registers span 23.7 ps at SS and
  44.4 ps at FF at the tree stage against a bound of 50 ps at both
  corners (117.4 ps at SS in `full_build_2`, `runs/clock_plan_2.rst`).
  Routed (`runs/lane_route_16.rst`), the top holds 1,786 hold buffers
  against a bound of 2,000 (4,625 in `full_build_2`; 249 drive only scan
  inputs, against 2,071), 13,292 cells against 16,172, and 470 delay
  cells against 238. On its ECO round's database (`runs/lane_route_17.rst`)
  sign-off timing passes (setup +11.0 ps at SS, hold +7.4 ps at FF, port
  skew 36.7 ps), and flat timing with the tile of `tile_threshold_2`
  passes in both modes at both corners, the `clk` registers within
  46.7 ps at SS and 42.7 ps at FF (100.3 ps at SS in release 1.1) and
  shift hold +5.8 ps at FF (+1.1 ps).
  The round's clean-up routes do not converge and leave 8 routing
  violations, so the rest of sign-off was not run.
- The tile's ECO stage gives every cell and flop with 25 ps of setup room
  a slower threshold flavour, without a wire change
  (`runs/tile_threshold_2.rst`): 7,184 cells a tile, the tile's SLVT share
  3.8% (25.1% in release 1.1), its sign-off timing unchanged (setup
  +22.7 ps, hold +6.3 ps). With release 1.1's top, the workload draws
  86.325 mW at TT and 70.273 mW at SS (89.702 and 77.846 in release 1.1),
  and the partial-load ratio is 69.58% at TT and 70.42% at SS.

With both new levels together (`runs/power_combined_1.rst`, a trial on the
top of `lane_route_17`), the workload draws 86.024 mW at TT and 70.146 mW
at SS, and the partial-load ratio is 69.74% at TT and 70.39% at SS: the
new top's gate copies and delay cells take back at TT what its removed hold
buffers saved.

A trial that clocked the tile's window registers straight from their gates
removed 181 hold buffers a tile but broke the clock slew limit and was
taken out again (`runs/window_hold_1.rst`). What stays open for the
release is listed under Open below.

The specification's clock plan describes the top as release 1.2 will
build it, while `doc/integration.rst`, the targets table and the hand-off
views describe release 1.1.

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
a north channel of 22. Measured cell areas: the tile's cells 3,213.7 um2 and
taps 40.7 um2 in a core of 5,345.1 um2 (60.9%), and the top's own cells
2,167.3 um2 and taps 76.4 um2 in rows of 4,176 um2 (53.7%), both in run
`full_build_2` (`own_checks_9`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| port skew | at most 50 ps at every corner | top 40.2 ps at SS, 32.8 at TT, 28.2 at FF; tile 41.6, 32.3, 27.3 | `full_build_2` |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +22.7 ps, hold +6.2 ps; top setup +10.4 ps (SS), hold +11.9 ps (TT; +14.7 at FF); flat setup +10.4 ps (SS), hold +5.6 ps (FF; +1.1 ps in the shift mode) | `full_build_2`, flat in `own_checks_9` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `full_build_2` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `full_build_2` (`scripts/latency.sh`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `full_build_2` |
| size | about 206,000 placed cells | 210,556 (8 x 24,298 + 16,172) | `full_build_2` (`scripts/measure_cells.sh`) |
| outline | tile at most 5,700 um2, top at most 58,000 um2 | tile 5,445.9; top 55,684.5 | `full_build_2` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 60.9% routed with the taps (60.1% without) | `full_build_2` |
| top utilization | starts at 52% | 53.7% routed (own check window 49 to 60%) | `full_build_2` |
| SLVT share | at most 32% of cells | 23.7% of the macro (tile 25.1%, top 7.9%) | `full_build_2` (`scripts/measure_cells.sh`) |
| flops behind clock gates | at least 90% | 97.9% of the macro (tile 98.4%, top 95.5%) | `full_build_2` (`scripts/measure_cells.sh`) |
| idle power | at most 15% of full load | 5.9% of the workload's 89.7 mW of standard cells at TT with sign-off's parasitics (5.6% with the memories, an estimate), 12.3% at SS | `own_checks_9` on `full_build_2` |
| partial-load power | at most 70% of full load | 69.73% at TT (62.545 of 89.702 mW; 66.3% with the memories, an estimate on their typical-only model); 71.9% at SS, over the limit and open | `own_checks_9` on `full_build_2` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.30%, top 1.28% | `full_build_2` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `full_build_2` |
| bench mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30), 80% (16 of 20); tile 93.3% (28 of 30), 75% (15 of 20) with the tile bench, 86.7% and 70% by the lane bench alone | `full_build_2`, `release_2`, `runs/mutants_1.rst` |

## Release 1.1

Release 1.1 is tagged `v1.1` at commit `2f87d4b`. Its databases are those of run
`full_build_2`, built in a clean checkout of `cc3b8a0` with the ECO
stage's setup mend of `0d7a9d2` (`runs/full_build_2.rst`); the flow, RTL
and constraints of the tag are those of `0d7a9d2`. Its recorded sign-off
runs ran at `0d7a9d2` (their figures committed as `ab47397`) and its
release runs (`runs/release_2.rst`) at `ab47397`, each with
uncommitted documents only, and the commits after it up to the tag change
records, documents, pictures and `signoff/pending`.

| Level | Run | Verdict with `signoff run --release` |
|---|---|---|
| `ffe_tile` | `full_build_2` | `SIGNOFF PASS`, 28 passed |
| `ffe_lane` | `full_build_2` | `SIGNOFF PASS`, 30 passed |

Own checks: 9 of 9 pass (`own_checks_9`). Pending row (`signoff/pending`),
of the project's own power check: `power_partial_slow`, the partial-load
ratio at the slow corner (71.9% against 70%); the project judges the
ratios at the typical corner, where the release reads 69.73%. No row
names a sign-off item.

Hand-off views: `make -j 3 handoff` and `make handoff-check` (run
`handoff_7`) build and read back the GDS, netlist, SPEF at three corners,
SDC of both modes, LEF abstract and Liberty views at three corners of both
levels, and the pin order; `doc/integration.rst` is the integration
reference. Power, IR drop and every path through a memory rest on the
memory's typical-only model and are estimates.

Release 1.0 (`v1.0` at `148c3bf`, `runs/release_1.rst`) was made from the
databases of `tile_route_4` and `lane_route_14`, which also passed
sign-off with the release bars; it was not signed off, because its
partial-load ratio was 70.12% at the typical corner.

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
    make tile-leakage-trial lane-leakage-trial  # threshold-swap trial netlists (runs/leakage_1.rst), not in the flow
    python3 model/gen_cases.py  # regenerate the bench cases from the model

`make test` took 12.4 minutes on a clean checkout of `d2e486f` (CI, 9 of
9 passed), the top starting from the tile's floorplan views
(`views_floorplan`) while the tile places. `make signoff NUM_CORES=8`
took 213 minutes in a clean checkout of the release 1.0 flow
(`runs/full_build_1.rst`): the tile to its views 48 minutes, the top to
GDS 68, the tile's `signoff run` 12 minutes, the top's 23, and the own
checks 62, most of them the power simulation. With the flow of release
1.1 the two levels took 86 minutes to GDS (`runs/full_build_2.rst`: the
tile to its views 36, the top 50) and the own checks 49. One uninterrupted
`make signoff NUM_CORES=8` of the same flow took 184 minutes in a clean
checkout of `8905df6` (`runs/full_build_4.rst`): 95 to GDS, 29 for the two
`signoff run` calls and 60 for the own checks.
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
`scripts/check_handoff.sh` reads them back (`runs/handoff_7.rst`). On the
views of `full_build_2` the pins and ports read back equal to the DEF, the
pin order file and the netlists, the top's setup arcs from `adc_data[0]`
equal flat timing at all three corners, and its clock-to-output arcs agree
within 0.6 ps. The tile's views for the top's own flow and sign-off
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

- Specification, interface and design review (findings R1 to R29);
  reference model and twelve bench cases; full-size RTL of both levels,
  frozen at `4b624df`; a self-checking testbench that passes all twelve
  runs and the three locked bench goals.
- `SIGNOFF PASS` on both levels with the release bars (`release_2`, on the
  databases of `full_build_2`). The antenna check is not applicable at
  either level, because the kit has no antenna rules.
- Partial-load power at the typical corner: 69.73% of the workload's
  standard-cell power (`own_checks_9`), from 70.12% on `lane_route_14`.
  The tile's clock tree is built without dummy loads and with its clock
  gates clustered up to eight on a leaf buffer
  (`runs/tile_tree_trials_1.rst`), and the top's ring tree keeps its
  registers 40 ps ahead of the latest tile register that the tile's view
  gives, with delay lines of `BUFx2_ASAP7_75t_R` (238 cells drawing
  0.419 mW in `full_build_2`, against 320 drawing 0.865 mW in
  `lane_route_14`), which closes design review findings R28 and R29. The
  tiles' clock trees draw 2.35 mW less in the workload and 1.92 mW less
  in the partial case (`own_checks_9` against `own_checks_8`).
- Outline goals: tile 5,445.9 um2 (goal 5,700), top 55,684.5 um2 (goal
  58,000) with the compact floorplan of `runs/lane_floorplan_4.rst`, the
  top's own cells at 53.7% of their rows (`full_build_2`).
- Flat timing of the whole macro in both modes at both corners (setup
  +10.4 ps at SS, hold +5.6 ps at FF, +1.1 ps in the shift mode,
  `own_checks_9`). The tile views for the top carry the constraints'
  derates on their setup and hold arcs (`runs/lane_route_14.rst`).
- Setup and hold after the ECO round: the round ends with two mends that
  swap threshold flavours without a wire change
  (`flow/ffe_lane/eco_mend.tcl`): setup on paths into clock gates, which
  the round's setup repair does not take as endpoints (-29.7 to +10.4 ps
  in `full_build_2`), and hold (`runs/lane_route_13.rst`).
- Slew of the nets across the tile row: M2 to M6 are blocked over the row,
  so those nets cross on M7 with 16x drivers (worst 0.283 ns at SS in
  `full_build_2`, against 0.3595 ns in `lane_route_11`).
- Clock trees: the top's tree along the ring of bands
  (`flow/ffe_lane/ring_tree.tcl`) with shared delay lines that bring every
  branch to one target arrival; port skew 40.2 ps at SS (97.2 ps in
  `lane_route_6`), clock slew 39.1 ps at TT (`full_build_2`).
- The readback multiplexer's two-period paths, with the bench assertion
  `tb/readback_cycles_check.sv` (268 readbacks in the twelve runs, seen to
  fail on a damaged copy).
- An ECO stage on each level's routed database, which both final stages
  read (`runs/eco_1.rst`, `runs/lane_route_11.rst`, `runs/full_build_2.rst`).
- Coverage at 100% of lines and branches on both levels, and mutants at or
  above both bars on both levels (`release_2`).
- Scan shift through every chain of the final tile and of the final top
  with its tiles, the four-state simulation, SLVT share, flops behind clock
  gates and utilization (`own_checks_9`).
- A clean checkout builds both levels: `full_build_1` rebuilt release
  1.0's databases exactly with one `make signoff`; `full_build_2` built
  release 1.1's from a clean checkout of `cc3b8a0`, its ECO and final
  stages run again in the same folder after the setup mend; and
  `full_build_3`, one `make signoff` in a clean checkout of `ab47397`,
  built them again, equal by sha256, in 91 minutes to GDS, and was cut
  off by a machine stop in the top's sign-off run; `full_build_4`, one
  uninterrupted `make signoff` in a clean checkout of `8905df6` on a new
  machine, built them again, equal by sha256, ended `SIGNOFF PASS` on both
  levels and passed the own checks (exit status 0, 184 minutes).
- Hand-off views of `full_build_2` and their read-back checks
  (`runs/handoff_7.rst`), built again in `full_build_4`'s clean checkout
  after its `make signoff` (`runs/handoff_8.rst`, read-back PASS), and the
  integration notes.

## Open

- Partial-load power at the slow corner: 71.9% of the workload's
  standard-cell power in release 1.1 (`own_checks_9`), listed in
  `signoff/pending`. At SS the cells leak about 6 times as much as at TT,
  and more in the partial case than in the workload. The fifth attempt,
  the tile's threshold step now in the flow (`tile_threshold_2`), takes
  two thirds of the leakage and 9.7% of the workload's power away at SS
  and reads 70.42% with release 1.1's top (69.58% at TT). Without leakage
  the same figures would give 69.4%. By class (`runs/power_ss_1.rst`),
  the partial case's clock tree is 77% of the workload's at both corners,
  since the buffers above the clock gates run in every case. A variant
  that kept the cells that the partial load holds still in their fast
  flavours read 69.95% (`tile_threshold_1`); the flow does not take it,
  since it keeps the full load's power up only to hold the ratio down.
- Release 1.2's top: the ECO round's clean-up routes do not converge on
  the new top (2, 4, 6 violations on 6 threads in `lane_route_16`; 2, 4, 6
  and 8 on 8 threads in `lane_route_17`), so its database ends with 8
  routing violations; the record names the next trials. The scan shift of
  the reordered chains and the rest of sign-off have not run on it. Its
  cells fill 48.6% of the top's rows, under the own check's window of 49
  to 60%, because the removed hold buffers took 220 um2 of cells (listed in
  `signoff/pending`); the regions are still sized for release 1.1's cells.
- Design review findings R35 (setup into the memory pins with the 30 ps
  lead, met by the flow's repairs, not yet read at the pins) and R37 (the
  tiles' offset to be stated as a range at SS and FF from flat timing).
- The thinnest margins: flat hold +1.1 ps in the shift mode at FF on the
  output budget of `dec_data[49]` (flat timing drives the clock pin
  through a `BUFx2_ASAP7_75t_R`; sign-off's own hold is +14.7 ps there),
  the tile's hold +6.2 ps at FF, and setup +10.4 ps at SS, after the
  setup mend, on the compute reset's path into the capture unit's result
  gate (flat figures from `own_checks_9`, the others from
  `full_build_2`).
- Surviving mutants of `release_2`, the same as in `release_1`. The top keeps 4 of 30 and 4 of 20: a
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
