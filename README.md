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

![ffe_lane after placement: eight tiles in a row, the memories in the east column, the top's flops colored by unit](doc/pictures/ffe_lane_placed.png)

The picture is the placed top of run `lane_grt_3`; the tile of run
`tile_place_3` is in `doc/pictures/ffe_tile_placed.png`.

**Status: not signed off.** Both levels are synthesized at full size and
placed on their floorplans at 1.0 ns, and the top is globally routed. The
clock trees, routing, GDS and the sign-off runs of both levels have not run
yet. Figures below come from the design at commit `efb3d1f` (runs `tile_place_3`
and `lane_grt_3`, and `signoff run --only lock,design,bench,mutants` on
`ffe_lane`); every timing figure of the top rests on the placed tile's
timing view and the memory's typical-only view and is an estimate.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | tile placed WNS 0.0 ps; top WNS -17.6 ps at global route (estimate) | `tile_place_3`, `lane_grt_3` |
| throughput | 32 symbols per cycle | 32 | bench `workload` |
| ADC to decision latency | at most 11 cycles | 8 | bench `workload` |
| adaptation round | at most 1,536 cycles | 1,536 | bench `workload` |
| size | about 206,000 placed cells | 194,113 before clock tree and hold repair (8 x 23,001 + 10,105) | `tile_place_3`, `lane_grt_3` |
| taps per equalizer | 8 to 12 | 11 | `runs/taps_choice.rst` |
| tile utilization | starts at 58% | 57.6% | `tile_place_3` |
| top utilization | starts at 52% | 26.7% (missed, see open items) | `lane_grt_3` |
| SLVT share | at most 32% of cells | tile 24.5%, top 9.5% (placed) | `tile_place_3`, `lane_grt_3` |
| flops behind clock gates | at least 90% | tile 98.9%, top 95.6% (RTL synthesis, estimate) | first synthesis |
| idle power | at most 15% of full load | not run | |
| partial-load power | at most 70% of full load | not run | |
| static IR drop | 0.7% tile, 2.3% top | not run | |
| bench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 75% (15 of 20) | `signoff --only mutants` |

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys with read_slang, Verilator, KLayout and Python 3 with NumPy.

    make test                 # the checks that CI runs (.ci/run calls it)
    make tile-place           # tile: synthesis, floorplan, power grid, placement
    make tile-views           # tile timing views and LEF abstract for the top
    make lane-grt lane-check  # top: through global route, and its floorplan check
    python3 model/gen_cases.py  # regenerate the bench cases from the model

`make test` took 21 minutes on a clean checkout (10 checks passed). `build/`
receives every database; each stage reruns only when the content of
one of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `constraints/` | SDC per level, both modes |
| `flow/` | flow library (`common`) and per-level settings and scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table and run records |

## Closed

- Specification, interface and design review documents; reference model and
  eleven bench cases; full-size RTL of both levels; self-checking testbench
  passing all eleven runs (`signoff --only design,bench`: 14 of 14 and 15 of
  15) with the three locked bench goals met; mutants above both bars.
- Constraints of both levels and modes; `signoff --early` passes the tile's
  and the top's SDC checks, the top against the tile's slow, typical and
  fast timing views.
- Tile placed on its floorplan at 1.0 ns with timing met; top placed and
  globally routed without overflow, worst setup -17.6 ps (estimate).
- Floorplan checks of both levels (`make tile-check`, `lane-check`), each
  seen to fail on a damaged database.

## Open

- Clock trees, routing, GDS, LEF and Liberty hand-off views from routed
  databases, and full `signoff run` of both levels.
- Power ratios (idle, partial load), IR drop, flat timing across the
  hierarchy, scan shift simulation, four-state simulation and coverage.
- Top utilization: the top's own logic is about 10,000 cells against an
  estimate of 14,000, so its placement area is 26.7% used against the
  starting target of 52%; the outline is fixed by the tile row.
- The locked limits plan 48,000 cells for the tile and 28,000 for the top,
  twice the requirement's figures (`signoff/pending`).
