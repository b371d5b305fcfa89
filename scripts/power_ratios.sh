#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/power_ratios.sh [--source signoff|flow|synth] [--idle-as-workload]
                               [--liberty-corner TT|SS] [--spef-corner NAME] [--saif-from DIR]
                               [--tile-netlist FILE] [--lane-netlist FILE]
                               [--tile-spef FILE] [--lane-spef FILE] [--out DIR] [--jobs N]

Standard-cell power of the idle and partial-load runs of the testbench against its sustained
workload, simulated on the gate-level netlists of both levels without delays and computed at the
typical or the slow corner. The SRAM model has a typical view only and is read at either corner,
so the SRAM figures are estimates.

  --source signoff   build/signoff/LEVEL/layout/final.v and parasitics/CORNER.spef (default)
  --source flow      build/LEVEL/final/6_final.v and 6_final.spef
  --source synth     build/LEVEL/synth/1_synth.v without parasitics, an estimate only
                     (so is any run in which a level has no parasitics)
  --idle-as-workload measure the idle case over the workload run's own window, which must fail
  --liberty-corner   corner of the standard-cell Liberty files, TT (default) or SS
  --spef-corner      parasitics corner of the sign-off runs (default the Liberty corner)
  --saif-from        take the three case SAIFs and their windows (cases.tsv) from the folder of
                     an earlier run instead of simulating, which must have recorded the same
                     netlists (netlists.tsv)
  --tile-netlist, --lane-netlist, --tile-spef, --lane-spef
                     take that file in place of the one that --source names
  --out              work folder (default build/power_ratios)
  --jobs             threads for the build and the simulations (default 4)

Exit status: 0 both ratios within their limits, 1 a ratio over its limit or a step that could
not run, 3 an estimate within the limits.
EOF
}

source_kind=signoff
idle_as_workload=0
liberty_corner=TT
spef_corner=
saif_from=
out=build/power_ratios
jobs=4
tile_netlist_given=
lane_netlist_given=
tile_spef_given=
lane_spef_given=
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_kind=$2; shift 2 ;;
    --idle-as-workload) idle_as_workload=1; shift ;;
    --liberty-corner) liberty_corner=$2; shift 2 ;;
    --spef-corner) spef_corner=$2; shift 2 ;;
    --saif-from) saif_from=$2; shift 2 ;;
    --tile-netlist) tile_netlist_given=$2; shift 2 ;;
    --lane-netlist) lane_netlist_given=$2; shift 2 ;;
    --tile-spef) tile_spef_given=$2; shift 2 ;;
    --lane-spef) lane_spef_given=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

need() {
  [ -s "$1" ] || fail "missing $1"
}

case $liberty_corner in
  TT|SS) ;;
  *) fail "unknown Liberty corner $liberty_corner, TT or SS" ;;
esac
spef_corner=${spef_corner:-$liberty_corner}

tools=(sta python3 sha256sum)
[ -z "$saif_from" ] && tools+=(verilator)
for tool in "${tools[@]}"; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
if [ -n "$saif_from" ]; then
  [ -d "$saif_from" ] || fail "no folder $saif_from"
  saif_from=$(cd "$saif_from" && pwd)
  [ "$saif_from" != "$out" ] || fail "--saif-from and --out name the same folder $out"
  [ $idle_as_workload = 0 ] || fail "--idle-as-workload needs the simulations, not --saif-from"
fi
rm -f "$out"/*.log "$out"/*.saif "$out"/*.tsv "$out"/*.txt "$out"/*.json

# netlists and parasitics
estimate=0
case $source_kind in
  signoff)
    tile_netlist=build/signoff/ffe_tile/layout/final.v
    lane_netlist=build/signoff/ffe_lane/layout/final.v
    tile_spef=build/signoff/ffe_tile/parasitics/$spef_corner.spef
    lane_spef=build/signoff/ffe_lane/parasitics/$spef_corner.spef
    spef_label=$spef_corner
    ;;
  flow)
    tile_netlist=build/ffe_tile/final/6_final.v
    lane_netlist=build/ffe_lane/final/6_final.v
    tile_spef=build/ffe_tile/final/6_final.spef
    lane_spef=build/ffe_lane/final/6_final.spef
    spef_label=flow
    ;;
  synth)
    tile_netlist=build/ffe_tile/synth/1_synth.v
    lane_netlist=build/ffe_lane/synth/1_synth.v
    tile_spef=
    lane_spef=
    spef_label=none
    estimate=1
    ;;
  *) fail "unknown source $source_kind" ;;
esac
tile_netlist=${tile_netlist_given:-$tile_netlist}
lane_netlist=${lane_netlist_given:-$lane_netlist}
tile_spef=${tile_spef_given:-$tile_spef}
lane_spef=${lane_spef_given:-$lane_spef}
[ -n "$tile_spef_given$lane_spef_given" ] && spef_label=given

need "$tile_netlist"
[ -n "$tile_spef" ] && need "$tile_spef"
[ -z "$tile_spef" ] && estimate=1
need "$lane_netlist"
[ -n "$lane_spef" ] && need "$lane_spef"
[ -z "$lane_spef" ] && estimate=1

# netlists that the activity belongs to
declare -A netlist_of netlist_sha
netlist_of[tile]=$tile_netlist
netlist_of[lane]=$lane_netlist
for level in tile lane; do
  netlist_sha[$level]=$(sha256sum <"${netlist_of[$level]}" | cut -d' ' -f1) || fail "cannot read ${netlist_of[$level]}"
done
period_ns=$(python3 -c "import json; print(json.load(open('designs/ffe_lane.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in designs/ffe_lane.json"
runs=(workload idle partial)
cases=(workload idle partial)
declare -A run_of from_ns to_ns window_ns pieces saif

if [ -z "$saif_from" ]; then
  # cell models
  # run-time copies of the kit's models: the table primitives go, since Verilator
  # cannot read them, and each file is repeated for the other threshold flavours
  cells=$out/cells
  rm -rf "$cells"
  mkdir -p "$cells"
  for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    need "$kit/verilog/stdcell/asap7sc7p5t_$family.v"
  done
  need "$kit/verilog/stdcell/empty.v"
  for flavour in R L SL; do
    for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        "$kit/verilog/stdcell/asap7sc7p5t_$family.v" >"$cells/${family%%_*}_$flavour.v"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/verilog/stdcell/empty.v" >"$cells/EMPTY_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tb/power_cells.sv >"$cells/SEQ_$flavour.sv"
  done

  # simulation sources
  sources=("$cells"/*.v "$cells"/*.sv "$lane_netlist" "$tile_netlist" tb/power_sram.sv tb/ffe_lane_tb.sv tb/power_trace.sv)
  for file in "${sources[@]}"; do
    need "$file"
  done

  # build, kept while its sources and options stay the same
  # -fno-gate avoids an internal error of Verilator 5.046 (V3Localize) when
  # tracing is on and the testbench starts its clock task in a fork
  options=(--binary --timing --trace-saif --trace-underscore --no-trace-params -fno-gate
    -Wno-fatal -Wno-lint -Wno-style --top-module ffe_lane_tb -j "$jobs")
  build=$out/sim
  stamp=$( (echo "${options[*]}"; verilator --version; sha256sum "${sources[@]}" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
  if [ ! -x "$build/sim" ] || [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$build"
    echo "building the gate-level simulation in $build"
    start=$SECONDS
    timeout 3600 verilator "${options[@]}" --Mdir "$build" -o sim "${sources[@]}" >"$out/build.log" 2>&1 \
      || fail "the simulation build failed, see $out/build.log"
    echo "$stamp" >"$build/stamp"
    echo "built in $((SECONDS - start)) s"
  fi

  # first pass: the whole run, its verdict and its figures
  simulate() {
    timeout 1200 "$build/sim" "$@" +period_ns="$period_ns"
  }
  start=$SECONDS
  pids=()
  for run in "${runs[@]}"; do
    simulate +test="$run" >"$out/$run.full.log" 2>&1 &
    pids+=($!)
    [ ${#pids[@]} -ge "$jobs" ] && { wait "${pids[0]}"; pids=("${pids[@]:1}"); }
  done
  wait
  for run in "${runs[@]}"; do
    grep -q '^BENCH PASS$' "$out/$run.full.log" || fail "$run does not pass on the netlists, see $out/$run.full.log"
    grep -q 'MISMATCH\|BENCH FAIL' "$out/$run.full.log" && fail "$run reports mismatches, see $out/$run.full.log"
  done
  echo "three runs passed on the netlists in $((SECONDS - start)) s"

  figure() {
    local value
    value=$(sed -n "s/^FIGURE $2 \([0-9.]*\)$/\1/p" "$out/$1.full.log" | tail -n 1)
    [ -n "$value" ] || { echo "POWER FAIL: the $1 run prints no FIGURE $2" >&2; return 1; }
    echo "$value"
  }

  # windows
  run_of[workload]=workload
  from_ns[workload]=$(figure workload traffic_from_ns) || exit 1
  to_ns[workload]=$(figure workload traffic_to_ns) || exit 1
  run_of[idle]=idle
  from_ns[idle]=$(figure idle idle_from_ns) || exit 1
  to_ns[idle]=$(figure idle idle_to_ns) || exit 1
  run_of[partial]=partial
  from_ns[partial]=$(figure partial partial_from_ns) || exit 1
  to_ns[partial]=$(figure partial partial_to_ns) || exit 1
  if [ $idle_as_workload = 1 ]; then
    echo "damaged input: the idle case takes the workload run over its own window"
    run_of[idle]=workload
    from_ns[idle]=${from_ns[workload]}
    to_ns[idle]=${to_ns[workload]}
  fi

  # second pass: activity over each window, where the run stops
  # Tracing costs about 50 ms a cycle at full load, so each window is cut into
  # pieces of at most 4096 cycles that are simulated side by side and summed.
  # Every bound sits a quarter period after a clk edge, away from the edge's
  # own updates.
  piece_cycles=4096
  start=$SECONDS
  pids=()
  for case in "${cases[@]}"; do
    window_ns[$case]=$(python3 -c "print(round(${to_ns[$case]} - ${from_ns[$case]}, 3))")
    bounds=$(python3 -c "
import math
first, last, period = ${from_ns[$case]}, ${to_ns[$case]}, $period_ns
cycles = round((last - first) / period)
count = max(1, math.ceil(cycles / $piece_cycles))
print(' '.join(f'{first + period * (round(k * cycles / count) + 0.25):.3f}' for k in range(count + 1)))
") || fail "$case: no window from ${from_ns[$case]} to ${to_ns[$case]} ns"
    set -- $bounds
    pieces[$case]=$(($# - 1))
    for ((piece = 0; piece < pieces[$case]; piece++)); do
      piece_from=$1
      piece_to=$2
      shift
      rm -f "$out/$case.$piece.saif"
      simulate +test="${run_of[$case]}" +power_saif="$out/$case.$piece.saif" \
        +power_from_ns="$piece_from" +power_to_ns="$piece_to" >"$out/$case.$piece.trace.log" 2>&1 &
      pids+=($!)
      [ ${#pids[@]} -ge "$jobs" ] && { wait "${pids[0]}"; pids=("${pids[@]:1}"); }
    done
  done
  wait

  for case in "${cases[@]}"; do
    files=()
    for ((piece = 0; piece < pieces[$case]; piece++)); do
      log=$out/$case.$piece.trace.log
      grep -q '^POWER TRACE to ' "$log" || fail "$case: piece $piece did not reach the end of its window, see $log"
      grep -q 'MISMATCH\|BENCH FAIL\|POWER TRACE FAIL' "$log" && fail "$case: piece $piece failed, see $log"
      need "$out/$case.$piece.saif"
      files+=("$out/$case.$piece.saif")
    done

    # pieces come from one binary, so their lines match one for one. Verilator
    # gives the whole run as the duration and counts T0 from time 0, so both
    # are set from the window.
    window_ps=$(python3 -c "print(round(1000 * ${window_ns[$case]}))")
    awk -v files="${files[*]}" -v duration="$window_ps" '
      function fields(line, values,   rest) {
        rest = substr(line, index(line, " (T0 "))
        gsub(/\(T[01ZXBC] |\)/, " ", rest)
        return split(rest, values, " ")
      }
      BEGIN {
        count = split(files, name, " ")
        while ((getline line < name[1]) > 0) {
          for (i = 2; i <= count; i++) {
            if ((getline other[i] < name[i]) <= 0) {
              print "shorter than " name[1] > "/dev/stderr"
              exit 1
            }
          }
          if (line ~ /^\(TIMESCALE / && line != "(TIMESCALE 1ps)") {
            print "timescale is not 1ps" > "/dev/stderr"
            exit 1
          }
          if (line ~ /^\(DURATION [0-9]+\)$/) {
            print "(DURATION " duration ")"
            durations++
            continue
          }
          if (index(line, " (T0 ") == 0) {
            for (i = 2; i <= count; i++) {
              if (other[i] != line) {
                print "line " NR " differs in " name[i] > "/dev/stderr"
                exit 1
              }
            }
            print line
            continue
          }
          head = substr(line, 1, index(line, " (T0 "))
          if (fields(line, total) != 6) {
            print "unread line: " line > "/dev/stderr"
            exit 1
          }
          for (i = 2; i <= count; i++) {
            if (substr(other[i], 1, length(head)) != head || fields(other[i], value) != 6) {
              print "net differs in " name[i] ": " other[i] > "/dev/stderr"
              exit 1
            }
            for (k = 2; k <= 6; k++) {
              total[k] += value[k]
            }
          }
          printf "%s(T0 %.0f) (T1 %.0f) (TZ %.0f) (TX %.0f) (TB %.0f) (TC %.0f))\n", head, duration - total[2] - total[3] - total[4], total[2], total[3], total[4], total[5], total[6]
          nets++
        }
        if (durations != 1 || nets == 0) {
          print "no duration or no nets" > "/dev/stderr"
          exit 1
        }
      }' >"$out/$case.saif" 2>"$out/$case.merge.log" || fail "$case: the pieces do not add up, see $out/$case.merge.log"
    rm -f "${files[@]}"
    saif[$case]=$out/$case.saif
  done
  echo "three windows traced in $((SECONDS - start)) s"

  # the netlists must not change under the simulations
  for level in tile lane; do
    [ "$(sha256sum <"${netlist_of[$level]}" | cut -d' ' -f1)" = "${netlist_sha[$level]}" ] \
      || fail "${netlist_of[$level]} changed while it was simulated"
  done
else
  # activity of an earlier run, which must have simulated these netlists
  record=$saif_from/netlists.tsv
  need "$record"
  [ "$(head -n 1 "$record")" = "$(printf 'level\tsha256\tnetlist')" ] || fail "unread header in $record"
  for level in tile lane; do
    recorded=$(awk -F'\t' -v level=$level '$1 == level {print $2}' "$record")
    [ -n "$recorded" ] || fail "no $level netlist in $record"
    [ "$recorded" = "${netlist_sha[$level]}" ] \
      || fail "${netlist_of[$level]} is not the $level netlist that $saif_from simulated (sha256 ${netlist_sha[$level]}, recorded $recorded)"
  done

  record=$saif_from/cases.tsv
  need "$record"
  [ "$(head -n 1 "$record")" = "$(printf 'case\trun\tfrom_ns\tto_ns\twindow_ns\tpieces\tperiod_ns')" ] \
    || fail "unread header in $record"
  while IFS=$'\t' read -r -a fields; do
    [ ${#fields[@]} = 7 ] || fail "unread line in $record: ${fields[*]}"
    case=${fields[0]}
    [[ " ${cases[*]} " = *" $case "* ]] || fail "unknown case $case in $record"
    for value in "${fields[@]:2}"; do
      [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$case: unread value $value in $record"
    done
    python3 -c "import sys; sys.exit(float(${fields[6]}) != float($period_ns))" \
      || fail "$case: $saif_from ran at a period of ${fields[6]} ns, the design has $period_ns ns"
    run_of[$case]=${fields[1]}
    from_ns[$case]=${fields[2]}
    to_ns[$case]=${fields[3]}
    window_ns[$case]=${fields[4]}
    pieces[$case]=${fields[5]}
  done < <(tail -n +2 "$record")
  for case in "${cases[@]}"; do
    [ -n "${window_ns[$case]:-}" ] || fail "no $case row in $record"
    [[ " ${runs[*]} " = *" ${run_of[$case]} "* ]] || fail "$case: unknown run ${run_of[$case]} in $record"
    saif[$case]=$saif_from/$case.saif
    need "${saif[$case]}"
  done
  echo "activity of $saif_from, simulated on these netlists"
  [ "${run_of[idle]}" = idle ] || echo "damaged input: the idle case takes the ${run_of[idle]} run over its own window"
fi

# the clock at the top's pin must toggle twice a period over each window
for case in "${cases[@]}"; do
  toggles=$(awk '/^  \(INSTANCE dut$/ {inside = 1} inside && /^    \(clk \(T0/ {print; exit}' "${saif[$case]}" \
    | sed -n 's/.*(TC \([0-9]*\)).*/\1/p')
  [ -n "$toggles" ] || fail "$case: no clk activity for the top in ${saif[$case]}"
  python3 -c "import sys; expected = 2 * ${window_ns[$case]} / $period_ns; sys.exit(abs($toggles - expected) > 0.01 * expected)" \
    || fail "$case: clk toggles $toggles times over ${window_ns[$case]} ns"
  echo "$case: ${run_of[$case]} run from ${from_ns[$case]} to ${to_ns[$case]} ns in ${pieces[$case]} pieces, clk toggled $toggles times"
done

# records for a later --saif-from
{
  printf 'level\tsha256\tnetlist\n'
  for level in tile lane; do
    printf '%s\t%s\t%s\n' $level "${netlist_sha[$level]}" "${netlist_of[$level]}"
  done
} >"$out/netlists.tsv"
{
  printf 'case\trun\tfrom_ns\tto_ns\twindow_ns\tpieces\tperiod_ns\n'
  for case in "${cases[@]}"; do
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $case ${run_of[$case]} ${from_ns[$case]} ${to_ns[$case]} ${window_ns[$case]} ${pieces[$case]} $period_ns
  done
} >"$out/cases.tsv"

# power
libraries=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    found=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${liberty_corner}_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$found" ] || fail "no $liberty_corner Liberty for $family $flavour"
    libraries+=("$found")
  done
done
# the memory has one, typical, view at every corner
need "$kit/lib/NLDM/fakeram7_256x32.lib"
libraries+=("$kit/lib/NLDM/fakeram7_256x32.lib")

# the tile's parasitics are read once for each instance
spef=${lane_spef:+. $lane_spef}
if [ -n "$tile_spef" ]; then
  for tile in 0 1 2 3 4 5 6 7; do
    spef="$spef u_tile_$tile $tile_spef"
  done
fi
export POWER_SPEF="$spef"
export POWER_TOP=ffe_lane
export POWER_NETLISTS="$tile_netlist $lane_netlist"
export POWER_SDC=constraints/ffe_lane.sdc
export POWER_SCOPE=ffe_lane_tb/dut
export POWER_ESTIMATE=$estimate
export POWER_OUT=$out
export POWER_LIBERTY="${libraries[*]}"
export POWER_LIBERTY_CORNER=$liberty_corner
export POWER_SPEF_CORNER=$spef_label
export POWER_CASES="${cases[*]}"
export POWER_SRAM_MW=2.0
export POWER_LEAST_ANNOTATED=0.90
export POWER_LIMIT_idle=0.15
export POWER_LIMIT_partial=0.70
for case in "${cases[@]}"; do
  export POWER_SAIF_$case="${saif[$case]}"
  export POWER_WINDOW_NS_$case="${window_ns[$case]}"
done

echo "Liberty corner $liberty_corner, SPEF corner $spef_label: parasitics of the top ${lane_spef:-none}, of the tile ${tile_spef:-none}"
start=$SECONDS
timeout 3600 sta -no_init -no_splash -exit scripts/power_ratios.tcl >"$out/sta.log" 2>&1
status=$?
grep '^power \|^ratio \|^POWER' "$out/sta.log"
echo "the SRAM figures are estimates at any corner, since fakeram7_256x32.lib has a typical view only"
echo "power computed in $((SECONDS - start)) s, see $out/sta.log, $out/power.tsv, $out/registers.tsv and $out/instances.tsv"
[ $estimate = 1 ] && echo "estimate only, parasitics of the top: ${lane_spef:-none}, of the tile: ${tile_spef:-none}"
[ $status = 0 ] || { grep -q '^POWER' "$out/sta.log" || echo "POWER FAIL: OpenSTA stopped, see $out/sta.log"; exit 1; }
grep -q "^POWER RATIOS PASS at Liberty $liberty_corner, SPEF $spef_label$" "$out/sta.log" || fail "no verdict in $out/sta.log"
[ $estimate = 1 ] && exit 3
exit 0
