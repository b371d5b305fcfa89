#!/bin/bash
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

usage() {
  cat <<'USAGE'
usage: scripts/rtl_checks.sh [options] [RUN ...]
Runs the testbench on the RTL of ffe_lane with the checks that look inside
the design bound in: no transfer into a tile in reset, configuration and
synchronizer reset values, correlators cleared, and no clock edge on a held
window slot or on a disabled tap's product register, and no readback result
loaded one edge after the readback select (the constraints' two-period paths
between them). Runs default to every plusargs entry of designs/ffe_lane.json.
  --out DIR       run folder (default build/rtl_checks)
  --root DIR      take the RTL files of designs/ffe_lane.json from DIR
  --jobs N        parallel runs and build threads (default 3)
  --open-slots    load every window slot at every valid cycle, which must fail
  --early-result  load the readback result one edge after the select, which must fail
USAGE
}

out=build/rtl_checks
root=.
jobs=3
damage=0
runs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$(absolute "$2"); shift 2 ;;
    --root) root=$(absolute "$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --open-slots) damage=1; shift ;;
    --early-result) damage=2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

fail() {
  echo "rtl_checks: $*"
  echo "RTL CHECKS FAIL"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not on PATH"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
simple=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
[[ -s $simple ]] || fail "no cell models at $simple"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ffe_lane.json"))["files"]))')
[[ ${#files[@]} -gt 0 ]] || fail "no RTL files in designs/ffe_lane.json"
if [[ ${#runs[@]} -eq 0 ]]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ffe_lane.json"))["bench"]["plusargs"]))')
fi
[[ ${#runs[@]} -gt 0 ]] || fail "no runs"
rm -rf "$out"
mkdir -p "$out/rtl" || fail "cannot make $out"

# rtl copy, damaged on request
sources=()
for file in "${files[@]}"; do
  [[ -s $root/$file ]] || fail "missing $root/$file"
  cp "$root/$file" "$out/rtl/" || fail "cannot copy $file"
  sources+=("$out/rtl/$(basename "$file")")
done
if [[ $damage = 1 ]]; then
  sed -i 's/(win_valid & needed)/win_valid/' "$out/rtl/ffe_tile.sv"
  grep -q '\.enable     (~window_rst_n | win_valid)' "$out/rtl/ffe_tile.sv" || fail "the window slot gates were not found to damage"
  echo "damaged input: every window slot loads at every valid cycle"
elif [[ $damage = 2 ]]; then
  sed -i "s/assign readback_finish = !handshake_clear \&\& readback_step == 2'd3;/assign readback_finish = !handshake_clear \&\& readback_step == 2'd1;/" "$out/rtl/ffe_config_crossing.sv"
  grep -q "readback_step == 2'd1;" "$out/rtl/ffe_config_crossing.sv" || fail "the readback finish was not found to damage"
  echo "damaged input: the readback result loads one edge after the select"
fi

# the kit's combinational cells without their table primitives, and the testbench's clock gate
sed '/^primitive/,/^endprimitive/d' "$simple" >"$out/simple_cells.v"
cells=("$out/simple_cells.v" tb/power_cells.sv tb/fakeram7_256x32_model.sv)
checks=(tb/tile_port_check.sv tb/tile_rtl_check.sv tb/sync_reset_check.sv tb/engine_reset_check.sv tb/readback_cycles_check.sv)

timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ffe_lane_tb -j "$jobs" \
  --Mdir "$out/sim" -o sim "${cells[@]}" "${sources[@]}" tb/ffe_lane_tb.sv "${checks[@]}" >"$out/build.log" 2>&1 \
  || fail "the build failed, see $out/build.log"

period_ns=$(python3 -c "import json; print(json.load(open('designs/ffe_lane.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in designs/ffe_lane.json"
pids=()
for index in "${!runs[@]}"; do
  read -r -a plusargs <<<"${runs[$index]}"
  timeout 600 "$out/sim/sim" "${plusargs[@]}" +period_ns="$period_ns" >"$out/run_$index.log" 2>&1 &
  pids+=($!)
  [[ ${#pids[@]} -ge $jobs ]] && { wait "${pids[0]}"; pids=("${pids[@]:1}"); }
done
wait

failed=0
for index in "${!runs[@]}"; do
  log=$out/run_$index.log
  if grep -q '%Error\|MISMATCH\|BENCH FAIL' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    echo "${runs[$index]}: failed, see $log"
    grep -m 3 '%Error\|MISMATCH' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "${runs[$index]}: passed"
  fi
done
[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs failed"

# the readback check holds only where readbacks ran
readbacks=$(cat "$out"/run_*.log | sed -n 's/^readback_cycles_check: \([0-9]*\) readback results loaded.*/\1/p' | awk '{sum += $1; n++} END {if (n) print sum}')
[[ -n $readbacks ]] || fail "no run reported the readback check"
[[ $readbacks -gt 0 ]] || fail "no run loaded a readback result, so the readback check saw nothing"
echo "readback check: $readbacks readback results loaded, none one edge after its select"
echo "RTL CHECKS PASS"
