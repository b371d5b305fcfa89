#!/bin/bash
# manifest.sh FOLDER LEVEL=RUN...
set -euo pipefail
folder=$1
shift

declare -A runs
for pair in "$@"; do
  runs[${pair%%=*}]=${pair#*=}
done

commit=$(git rev-parse HEAD)
described=$(git describe --always --dirty --abbrev=7)
echo "Hand-off views of ffe_lane and ffe_tile"
echo "made by the checkout at $described ($commit)"
for level in ffe_tile ffe_lane; do
  database=build/$level/final/6_final.odb
  [[ -s $database ]] || { echo "manifest: $database is missing" >&2; exit 1; }
  echo "$level: run ${runs[$level]:-}, $database sha256 $(sha256sum <"$database" | cut -c1-16)"
done
echo
printf '%-30s %-14s %-26s %10s  %s\n' file run "made from" bytes sha256

cd "$folder"
for file in pin_order.txt ffe_lane/* ffe_tile/*; do
  level=${file%%/*}
  case $file in
    pin_order.txt) run=- source="scripts/pin_order.tcl" ;;
    *.gds) run=${runs[$level]} source=6_final.gds ;;
    *.v) run=${runs[$level]} source=6_final.v ;;
    *.sdc) run=${runs[$level]} source="constraints/$level.sdc" ;;
    *) run=${runs[$level]} source="6_final.odb" ;;
  esac
  [[ -n $run ]] || { echo "manifest: no run named for $level" >&2; exit 1; }
  [[ -s $file ]] || { echo "manifest: $file is empty" >&2; exit 1; }
  printf '%-30s %-14s %-26s %10d  %s\n' "$file" "$run" "$source" "$(stat -c %s "$file")" "$(sha256sum <"$file" | cut -c1-16)"
done
