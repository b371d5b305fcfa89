#!/bin/bash
# test command of make test and CI
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}


# model and generated cases
step model_selftest python3 model/test_model.py
step cases_current python3 model/gen_cases.py --check --jobs 4

# function checks and the tile flow run side by side
step_bg() {
  local name=$1
  shift
  ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
}

step_bg lane_function signoff run signoff/ffe_lane.toml -j 4 --only lock,design,bench,mutants,coverage --out "$out/lane_function"
step_bg tile_function signoff run signoff/ffe_tile.toml -j 2 --only lock,design,bench,mutants,coverage --out "$out/tile_function"

# the top starts from the views of the tile's floorplan (final outline and
# pins) while the tile places beside it
step tile_floorplan make NUM_CORES=6 tile-floorplan build/ffe_tile/stamps/views_floorplan.done
tile_place() {
  make NUM_CORES=5 tile-place && make NUM_CORES=5 tile-check >"$out/tile_floorplan_check.log" 2>&1 &&
    signoff run signoff/ffe_tile.toml -j 2 --early build/ffe_tile/place/3_3_place_gp.odb --out "$out/tile_early"
}
step_bg tile_place_checks tile_place
step lane_synth make NUM_CORES=4 TILE_VIEW_SOURCE=floorplan lane-synth
step lane_floorplan_check make NUM_CORES=4 TILE_VIEW_SOURCE=floorplan lane-check

# the top's early check reads the placed top, whose chains are stitched and
# whose exceptions name the flops that the scan swap made
step lane_early signoff run signoff/ffe_lane.toml -j 4 -D tile_views=views_floorplan --early build/ffe_lane/place/3_place.odb --out "$out/lane_early"
wait

for name in lane_function tile_function tile_place_checks; do
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 1)
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log" | sed 's/^/    /'
  fi
done

[ "$failed" -gt 0 ] && echo "ci: failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
