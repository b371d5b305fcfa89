#!/bin/bash
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

# paths on the command line are taken from where the script was called
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

usage() {
  cat <<'EOF'
usage: scripts/four_state.sh [options]
Simulates the RTL of ffe_lane with every register unknown at the start and
checks that no control output is unknown after reset.
  --out DIR          run folder (default build/four_state)
  --root DIR         take the RTL files of designs/ffe_lane.json from DIR
  --skip-reset       never assert either reset, which must fail
  --unknown-valid    drive adc_valid unknown after reset, which must fail
EOF
}

out=build/four_state
root=.
plusargs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$(absolute "$2"); shift 2 ;;
    --root) root=$(absolute "$2"); shift 2 ;;
    --skip-reset) plusargs+=(+skip_reset); shift ;;
    --unknown-valid) plusargs+=(+unknown_valid); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

fail() {
  echo "four_state: $*"
  echo "FOUR STATE FAIL"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -s $cells ]] || fail "no cell models at $cells"
gates=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
[[ -s $gates ]] || fail "no cell models at $gates"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ffe_lane.json"))["files"]))')
[[ ${#files[@]} -gt 0 ]] || fail "no RTL files in designs/ffe_lane.json"
sources=()
for file in "${files[@]}"; do
  [[ -s $root/$file ]] || fail "missing $root/$file"
  sources+=("$root/$file")
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# the RTL instantiates the kit's clock gate and isolation gates, whose models come from the kit
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  "$cells" "$gates" tb/fakeram7_256x32_model.sv "${sources[@]}" tb/four_state_tb.sv >"$out/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log"
[[ $status -eq 0 ]] || fail "iverilog failed (exit $status), see $out/build.log"

# both resets from time zero, then each one last with its pin unknown until
# it is asserted
failed=0
for run in "together" "ring_last +ring_delay=64" "compute_last +compute_delay=64"; do
  read -r name order <<<"$run"
  echo "case $name"
  timeout 600 vvp -n "$out/four_state.vvp" $order "${plusargs[@]}" >"$out/$name.log" 2>&1
  status=$?
  grep -v '\$finish called' "$out/$name.log" | sed 's/^/  /'
  if [[ $status -ne 0 ]]; then
    echo "four_state: case $name failed to run (exit $status)"
    failed=$((failed + 1))
  elif ! grep -q '^FOUR STATE \(PASS\|FAIL\)$' "$out/$name.log"; then
    echo "four_state: no verdict in $out/$name.log"
    failed=$((failed + 1))
  elif ! grep -q '^FOUR STATE PASS$' "$out/$name.log"; then
    failed=$((failed + 1))
  fi
done

if [[ $failed -gt 0 ]]; then
  echo "FOUR STATE FAIL ($failed of 3 cases)"
  exit 1
fi
echo "FOUR STATE PASS (3 cases)"
