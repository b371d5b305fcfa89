#!/bin/bash
# usage: scripts/check_handoff.sh [FOLDER [LANE_DEF TILE_DEF]]
#   CHECK_CORNERS=LIST  a part of "slow typical fast" for the arcs
# Reads the hand-off views back: pins against the pin order file and the
# routed DEF, Liberty ports against the netlists, and two port arcs of the
# top's Liberty against flat timing of both netlists at every corner.
set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/handoff}
lane_def=${2:-build/ffe_lane/final/6_final.def}
tile_def=${3:-build/ffe_tile/final/6_final.def}
corners=${CHECK_CORNERS:-slow typical fast}
input=adc_data[0]
output=dec_data[0]
# an arc of the model may differ from flat timing by its table interpolation
# and by the tiles' wire to the top, which the flat netlist alone sees
tolerance=5
check_dir=${folder%/}_check
mkdir -p "$check_dir"
failed=0

step() {
  "$@" || failed=$((failed + 1))
}

for file in pin_order.txt ffe_lane/ffe_lane.lef ffe_tile/ffe_tile.lef ffe_lane/ffe_lane.v ffe_tile/ffe_tile.v; do
  [[ -s $folder/$file ]] || { echo "FAIL no $folder/$file"; failed=$((failed + 1)); }
done
for file in $lane_def $tile_def; do
  [[ -s $file ]] || { echo "FAIL no routed DEF $file"; failed=$((failed + 1)); }
done

# pins
step python3 scripts/check_handoff.py pins $folder/ffe_lane/ffe_lane.lef $folder/pin_order.txt $lane_def \
  "south west" "M8 M9" "M1 M2 M3 M4 M5 M6 M7"
step python3 scripts/check_handoff.py pins $folder/ffe_tile/ffe_tile.lef - $tile_def \
  "south north" "M6" "M1 M2 M3 M4 M5 M6"

# ports
for level in ffe_lane ffe_tile; do
  for corner in $corners; do
    step python3 scripts/check_handoff.py ports $folder/$level/${level}_$corner.lib $folder/$level/$level.v $level "VDD VSS"
  done
done

# arcs
python3 scripts/check_handoff.py wrapper $folder/ffe_lane/ffe_lane.v ffe_lane >$check_dir/wrapper.v || failed=$((failed + 1))
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
declare -A lists=([slow]=WC_NLDM_LIB_FILES [typical]=TC_NLDM_LIB_FILES [fast]=BC_NLDM_LIB_FILES)
session() {
  local side=$1 corner=$2 liberty=$3
  CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_LIBERTY="$liberty" CHECK_FOLDER=$folder \
    CHECK_INPUT=$input CHECK_OUTPUT=$output CHECK_WRAPPER=$check_dir/wrapper.v \
    timeout 1200 sta -no_init -no_splash -exit -threads 1 scripts/check_handoff.tcl >$check_dir/${side}_$corner.log 2>&1
  echo "exit $?" >>$check_dir/${side}_$corner.log
}
for corner in $corners; do
  variable=${lists[$corner]}
  cells=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/ffe_tile/config.mk" \
    WORK_HOME="$check_dir/orfs" "print-$variable" 2>/dev/null | sed -n "s/^$variable *[:=] *//p")
  if [[ -z $cells ]]; then
    echo "FAIL the flow gives no $variable"
    failed=$((failed + 1))
    continue
  fi
  session flat $corner "$cells $sram_lib" &
  session model $corner "$folder/ffe_lane/ffe_lane_$corner.lib" &
  wait -n
done
wait

for corner in $corners; do
  grep -h "^insertion flat $corner" $check_dir/flat_$corner.log
  for arc in setup clock_to_output; do
    flat=$(awk -v c=$corner -v a=$arc '$1 == "arc" && $2 == "flat" && $3 == c && $4 == a {print $5}' $check_dir/flat_$corner.log 2>/dev/null)
    model=$(awk -v c=$corner -v a=$arc '$1 == "arc" && $2 == "model" && $3 == c && $4 == a {print $5}' $check_dir/model_$corner.log 2>/dev/null)
    pin=$([[ $arc == setup ]] && echo $input || echo $output)
    if [[ -z $flat || -z $model ]]; then
      echo "FAIL arc $arc $pin $corner: no figure (flat '${flat}', model '${model}'), see $check_dir/*_$corner.log"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(awk -v f=$flat -v m=$model -v t=$tolerance 'BEGIN { d = m - f; print ((d <= t && d >= -t) ? "PASS" : "FAIL"), d }')
    echo "${verdict%% *} arc $arc $pin $corner: Liberty $model ps, flat $flat ps, difference ${verdict#* } ps (at most $tolerance)"
    [[ $verdict == PASS* ]] || failed=$((failed + 1))
  done
done

if [[ $failed -ne 0 ]]; then
  echo "check_handoff: FAIL, $failed checks failed"
  exit 1
fi
echo "check_handoff: PASS"
