#!/bin/bash
# own checks, after the sign-off runs of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p "$out"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "own: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "own: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 12 "$log" | sed 's/^/    /'
  fi
}

tile=build/signoff/ffe_tile
lane=build/signoff/ffe_lane

check scan_shift_tile scripts/scan_shift.sh --out build/scan_shift/ffe_tile $tile/layout/final.v
check scan_shift_lane scripts/scan_shift.sh --out build/scan_shift/ffe_lane $lane/layout/final.v $tile/layout/final.v
check four_state scripts/four_state.sh
check rtl_checks scripts/rtl_checks.sh --out build/rtl_checks --jobs 3
check cells_tile scripts/measure_cells.sh build/ffe_tile/final/6_final.odb
check cells_lane scripts/measure_cells.sh build/ffe_lane/final/6_final.odb build/ffe_tile/final/6_final.odb
check flat_timing scripts/flat_timing.sh --top $lane --tile $tile --out build/flat_timing -j 2
check power_ratios scripts/power_ratios.sh --source signoff --out build/power_ratios --jobs 4
check latency scripts/latency.sh $lane

[ "$failed" -gt 0 ] && echo "own: failed: ${failures[*]}"
echo "own: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
