#!/bin/bash
# stamp.sh STAMP SETTINGS FILE...
# Writes the hash of SETTINGS and of the files' contents to STAMP, and leaves
# STAMP untouched while that hash stays the same, so make reruns a stage only
# when the content of one of its inputs changed.
set -euo pipefail

stamp=$1
settings=$2
shift 2

hash=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      printf '%s %s\n' "$file" "$(sha256sum <"$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  echo "$hash" >"$stamp"
fi
