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

The picture is the routed top of run `lane_route_18`, drawn by
`make pictures` from its database. The routed tile of `tile_route_5` is in
`doc/pictures/ffe_tile_routed.png`, with its four equalizers, tap
integrators, slicers, window slots and configuration. Cells are coloured by
unit, as the legend under each picture gives. A cell that keeps its RTL
name takes the unit from the name, and any other cell takes the unit held
by most of the registers that its output reaches, or the clock tree when it
drives clock pins. The other pictures in `doc/pictures` belong to the
floorplan records that name them (`lane_floorplan_3`, `lane_floorplan_4`,
`tile_grt_4`).

**Status: the macro built at commit `089488d` passes sign-off on both
levels with the release bars; three of the project's own checks stay
open (see Open). Release 1.1 (tag `v1.1`, commit `2f87d4b`) remains the last
release.** The build is the tile of run `tile_route_5` and the top of run
`lane_route_18`, both from synthesis, with the flow, RTL and constraints of
`089488d`. Its sign-off runs with `--release` (`runs/release_3.rst`)
end `SIGNOFF PASS` on both levels: the tile with 28 checks passed and the
top with 30. The project's own checks (`own_checks_10`) pass
7 of 9: the top's utilization (48.5%, window 49 to 60%) and the routed
range of its `clk` registers in flat timing (61.0 ps at SS, bound 50 ps)
fail, and the partial-load ratio, 69.73% at TT, is 70.50% at SS, over the
limit. All three are listed in `signoff/pending`. Figures of the top rest
on the memory's typical-only timing view and are estimates.

The build carries four mends since release 1.1, besides release 1.2's
clock plan and threshold step below:

- A readback select that the ring slice drops because it sees the compute
  domain in reset now leaves register 11 at 0 with status bit 2 set, as an
  abandoned readback does (`rtl/ffe_ring_slice.sv`; bench case
  `rst_compute`, which fails on the earlier ring slice).
- The shift mode's constraints leave `scan_en` free, because the timer
  passes no clock edge through a clock gate whose SE pin is held at 1:
  every register of both levels is now timed in the shift mode (9,506
  endpoints in the tile against 7,580), and `scan_en` is timed to every
  scan flop and clock gate SE pin against its 40% budget at 100 MHz. The
  functional mode holds it low. The tile's views for the top and the
  hand-off Liberty views carry its checks. Its port now meets a buffer of
  its own (the top's ECO round), and the reset pins' crossings are listed
  for the shift mode as well.
- The flow repairs `scan_en`'s hold with the rest, and leaves out only its
  setup at the functional clock.
- CI runs the top's early check on the placed top
  (`build/ffe_lane/place/3_place.odb`), where the chains are stitched,
  instead of its synthesized netlist.

The top's flow blocks M2 to M6 over the tile row, so that the nets between
the bands cross on M7, with 16x drivers set before the global route
(`runs/lane_grt_4.rst`). The tile's master takes the class CORE for each
global route call, since the installed global router blocks M7 over an
instance of class BLOCK (`runs/lane_route_12.rst`). The ECO round routes
the die afresh along its guides, with the crossing nets held from its
repairs. On the top it always repairs slew with its 30% margin, since every
wire changes. It ends with mends that swap threshold flavours without a
wire change: setup on paths into clock gates, which the round's setup
repair does not take as endpoints, slew, and hold. Routing violations that
remain are routed again, with the nets whose guides pass within 1 um of
them (`flow/common/route_cleanup.tcl`).

## Release 1.2 work in this build

Release 1.2 (power and area recovery) is not released. Two of its changes
are in the flow and in this build:

- The top's clock plan (specification, Clock plan; design review R30 to
  R38). Clock gates whose own tree spreads their registers over more than
  10 ps are split into clusters with a copy of the gate each, every branch
  of the ring tree takes its delay line through a cell of its own, the
  delay lines use `BUFx2_ASAP7_75t_L`, each memory hangs on the delay line
  of the gate that feeds it, 30 ps ahead of it (R30), and the scan chains
  are stitched again after the tree, cluster by cluster in the order of the
  fast corner's arrival. In `lane_route_18` the top's `clk` registers span
  25.5 ps at SS at the tree stage against a bound of 50 ps (117.4 ps in
  release 1.1), but 61.0 ps at SS and 57.8 ps at FF routed, in flat
  timing, which is over the bound and open. The top holds 1,839 hold
  buffers against the specification's bound of 2,000 (4,625 in release
  1.1).
- The tile's ECO stage gives every cell and flop with 25 ps of setup room
  a slower threshold flavour, without a wire change: 7,224 cells a tile in
  `tile_route_5`, with its sign-off timing as before.

The routed range of the top's registers, the partial-load ratio at the
slow corner and the top's utilization stay open (see Open), and release
1.2 has not been tagged.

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

One change followed, at `992ce65`: a readback select that the ring slice
drops during a compute reset clocks the return registers, so that register
11 reads 0 with the refused bit, called for by a readback that returned a
stale word as valid (now part of bench case `rst_compute`). A later RTL
change names the report, review finding or failing test that calls for it
in its commit message.

The top's floorplan is the compact one (`runs/lane_floorplan_4.rst`):
333.72 x 166.86 um (2:1), regions of rows sized from the cells (south band
of 12 rows for the feeder and gather, west band for the crossing, ring and
reset logic, the engine above the memories in the east column, capture
logic between the memory columns, islands of 2 rows along the tiles' north
edges for the beat registers and repeaters), a south channel of 32 rows and
a north channel of 22. Measured cell areas: the tile's cells 3,214.0 um2 and
taps 40.7 um2 in a core of 5,345.1 um2 (60.9%, `tile_route_5`), and the
top's own cells 1,950.7 um2 and taps 76.4 um2 in rows of 4,176 um2 (48.5%,
`lane_route_18`), from `own_checks_10`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| port skew | at most 50 ps at every corner | top 24.8 ps at SS, 30.6 at TT, 35.4 at FF; tile 42.1, 32.8, 27.7 | `lane_route_18`, `tile_route_5` |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +22.0 ps, hold +6.3 ps; top setup +12.4 ps (SS), hold +5.8 ps (FF); flat setup +12.4 ps (SS), hold +5.8 ps (FF), shift hold +5.8 ps (FF) | `tile_route_5`, `lane_route_18`, flat in `own_checks_10` |
| shift mode | every flop timed, `scan_en` within its 40% budget | tile: 1,926 SE pins, `scan_en` setup +3.985 ns, hold +19.2 ps; top: 2,648 SE pins, setup +1.985 ns, hold +17.7 ps; all paths: tile hold +6.3 ps, top setup +113.6 ps and hold +5.8 ps | `tile_route_5`, `lane_route_18` |
| throughput | 32 symbols per cycle | 32 | bench `workload` in `lane_route_18` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` in `lane_route_18` (`scripts/latency.sh`) |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` in `lane_route_18` |
| size | about 206,000 placed cells | 207,847 (8 x 24,302 + 13,431) | `own_checks_10` (`scripts/measure_cells.sh`) |
| outline | tile at most 5,700 um2, top at most 58,000 um2 | tile 5,445.9; top 55,684.5 | `tile_route_5`, `lane_route_18` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 60.9% routed with the taps (60.1% without) | `own_checks_10` |
| top utilization | starts at 52% | 48.5% routed, under the own check's window of 49 to 60% and open | `own_checks_10` |
| top hold buffers | at most 2,000 (specification, Clock plan) | 1,839 (242 drive only scan inputs) | `own_checks_10` |
| SLVT share | at most 32% of cells | 4.1% of the macro (tile 3.9%, top 7.3%) | `own_checks_10` (`scripts/measure_cells.sh`) |
| flops behind clock gates | at least 90% | 97.9% of the macro (tile 98.4%, top 95.5%) | `own_checks_10` (`scripts/measure_cells.sh`) |
| idle power | at most 15% of full load | 5.8% of the workload's 85.981 mW of standard cells at TT with sign-off's parasitics (5.5% with the memories, an estimate), 8.2% at SS | `own_checks_10` |
| partial-load power | at most 70% of full load | 69.73% at TT (59.951 of 85.981 mW; 66.1% with the memories, an estimate on their typical-only model); 70.50% at SS (49.265 of 69.881 mW), over the limit and open | `own_checks_10`, `power_slow_2` |
| static IR drop | 0.7% tile, 2.3% top | tile 0.30%, top 1.28% | `tile_route_5`, `lane_route_18` |
| bench coverage | 90% of lines and branches | 100% and 100% on both levels | `release_3` |
| bench mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30), 75% (15 of 20); tile 86.7% (26 of 30), 70% (14 of 20) | `release_3` |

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
levels, and the pin order; the integration notes of the tag describe
them. `doc/integration.rst` now describes the views of the present build
(`handoff_9`). Power, IR drop and every path through a memory rest on the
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

`make test` took about 10 minutes on a clean checkout of `089488d` (CI, 9
of 9 passed), the top starting from the tile's floorplan views
(`views_floorplan`) while the tile places, and the top's early check
reading its placed database. With the present flow on 8 threads, the tile
took 88 minutes from synthesis to its views (`tile_route_5`: detailed
route 49, the ECO stage's threshold step 17) and the top's ECO round about
30 minutes, most of it its fresh route (`lane_route_18`); the two
`signoff run` calls take 10 and 20 minutes and the own checks about 50.
`make signoff NUM_CORES=8` took 184 minutes with release 1.1's flow in a
clean checkout of `8905df6` (`runs/full_build_4.rst`). A clean checkout of the present
flow (`runs/full_build_5.rst`), which took each flow mend of this build as
it landed, built the same databases as `tile_route_5` and `lane_route_18`,
equal by sha256, ended `SIGNOFF PASS` on both levels and gave the own
checks of `own_checks_10`; it is not one uninterrupted `make signoff` of a
single commit.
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
| `scripts/flat_timing.sh` | both netlists and every SPEF read flat, both modes, slow and fast corners; in the shift mode `scan_en` to every SE pin of both levels, a pin without a check failing |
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
The Liberty views leave `scan_en` free, so that they carry its checks and
the shift paths for the user's shift mode. `scripts/check_handoff.sh` reads
them back (`runs/handoff_9.rst`). On the views of `tile_route_5` and
`lane_route_18` the pins and ports read back equal to the DEF, the pin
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

- Specification, interface and design review (findings R1 to R38);
  reference model and twelve bench cases; full-size RTL of both levels,
  frozen at `4b624df` with one later change (`992ce65`); a self-checking
  testbench that passes all twelve runs and the three locked bench goals.
- `SIGNOFF PASS` on both levels with the release bars (`release_3`, on the
  databases of `tile_route_5` and `lane_route_18`). The antenna check is
  not applicable at either level, because the kit has no antenna rules.
- A readback select dropped during a compute reset returns 0 with status
  bit 2 set (`rtl/ffe_ring_slice.sv`), stated in the specification's
  register equations and the interface, taken by the reference model, and
  tested by bench case `rst_compute`, which fails on the earlier ring slice
  (1,905 mismatching rows).
- Shift-mode timing: every flop of both levels is timed in the shift mode,
  and `scan_en` is timed to every SE pin against its budget, by sign-off on
  each level and by flat timing (18,048 SE pins). The hand-off carries the
  SDC of both modes and Liberty views with the checks of `scan_en`.
- CI's early check of the top reads the placed top.
- Partial-load power at the typical corner: 69.73% of the workload's
  standard-cell power (`own_checks_10`), with the workload down from
  89.702 to 85.981 mW at TT and from 77.846 to 69.881 mW at SS against
  release 1.1.
- Outline goals: tile 5,445.9 um2 (goal 5,700), top 55,684.5 um2 (goal
  58,000), with the compact floorplan of `runs/lane_floorplan_4.rst`.
- The top's hold buffers: 1,839 against the specification's bound of 2,000
  (4,625 in release 1.1), from release 1.2's clock plan (design review R30
  to R38).
- Slew of the nets across the tile row: M2 to M6 are blocked over the row,
  so those nets cross on M7 with 16x drivers.
- The readback multiplexer's two-period paths, with the bench assertion
  `tb/readback_cycles_check.sv` (seen to fail on a damaged copy).
- An ECO stage on each level's routed database, which both final stages
  read. On the top it routes the die afresh, ended at 0 violations in
  `lane_route_18`, and its clean-up routes, which now free the nets beside
  a violation as well, were not needed.
- Coverage at 100% of lines and branches on both levels, and mutants at or
  above both bars on both levels (`release_3`).
- Scan shift through every chain of the final tile and of the final top
  with its tiles (19 chains, 17,233 flops), the four-state simulation, the
  RTL checks, SLVT share and flops behind clock gates (`own_checks_10`).
- Hand-off views of `tile_route_5` and `lane_route_18` and their read-back
  checks (`runs/handoff_9.rst`), and the integration notes.

## Open

- The top's `clk` registers span 61.0 ps at SS and 57.8 ps at FF in flat
  timing, against the clock plan's bound of 50 ps (25.5 ps at the tree
  stage on placement estimates), so `scripts/flat_timing.sh` fails
  (`signoff/pending`, `flat_timing`). Setup and hold pass flat in both
  modes at both corners. The tree stage balances on placement estimates,
  and the ECO round's fresh route gives the clock nets new wires; a
  register of the tile resets alone on its ring leaf is the latest.
- The top's utilization is 48.5%, under the own check's window of 49 to
  60% (`utilization_ffe_lane`): the regions are still sized for release
  1.1's cells.
- Partial-load power at the slow corner: 70.50% of the workload's
  standard-cell power (`power_slow_2`, 49.265 of 69.881 mW), 71.9% in
  release 1.1. The tile's threshold step took most of the leakage away
  (1.38 mW in the workload at SS against 4.15 mW); the clock tree above
  the gates, clocked in every case, keeps the partial case at 78% of the
  workload's clock-tree power (`signoff/pending`, `power_partial_slow`).
- Release 1.2 is not released: the two items above and the slow corner's
  ratio are its open work.
- Surviving mutants of `release_3`: the top keeps 4 of 30 (a window slot's
  `needed` term, a tile's step reset, the readback acknowledge
  synchronizer's reset, a window slot's reset term) and 5 of 20, all terms
  of product registers. The tile keeps 4 of 30 and 6 of 20, among them the
  freeze write's valid term, a level reset value and the slicer reset,
  which the tile bench `tb/ffe_tile_tb.sv` caught in `release_2`'s count;
  this run's mutant check counted none of the tile bench's catches, and why
  has not been found (`runs/release_3.rst`). The other survivors are power
  features whose extra load or lost clear is overwritten before it is read,
  or reset values that the first transfer or a minimum-length reset always
  replaces (`runs/mutants_1.rst`).
