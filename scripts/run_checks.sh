#!/bin/bash
# The project's test command: function checks of both levels, the tile through global placement,
# early constraint checks of both levels and the floorplan checks. Prints one closing line.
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
step tile_place make NUM_CORES=8 tile-place
step tile_floorplan_check make NUM_CORES=8 tile-check
step_bg tile_early signoff run signoff/ffe_tile.toml -j 2 --early build/ffe_tile/place/3_3_place_gp.odb --out "$out/tile_early"
step lane_synth make NUM_CORES=6 TILE_VIEW_SOURCE=placed lane-synth
step_bg lane_early signoff run signoff/ffe_lane.toml -j 2 -D tile_views=views_placed --early build/ffe_lane/synth/1_synth.v --out "$out/lane_early"
step lane_floorplan_check make NUM_CORES=6 TILE_VIEW_SOURCE=placed lane-check
wait

for name in lane_function tile_function tile_early lane_early; do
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
