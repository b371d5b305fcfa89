#!/bin/bash
# slow-corner delay and typical clock power of delay cells, in chains of 20
# usage: scripts/delay_cells.sh [--out DIR] [CELL ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/delay_cells
if [ "${1:-}" = "--out" ]; then
  out=$2
  shift 2
fi
cells=("$@")
if [ "${#cells[@]}" -eq 0 ]; then
  cells=(BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL)
fi
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# chain netlist
{
  echo "module chains(input clk, output [$((${#cells[@]} - 1)):0] o);"
  for i in "${!cells[@]}"; do
    previous=clk
    for stage in $(seq 0 19); do
      echo "  ${cells[$i]} c${i}_$stage (.A($previous), .Y(n${i}_$stage));"
      previous=n${i}_$stage
    done
    echo "  assign o[$i] = $previous;"
  done
  echo "endmodule"
} > "$out/chains.v"

# one session a corner, a clock edge every 500 ps at the input
for corner in SS TT; do
  cat > "$out/$corner.tcl" <<EOF
foreach vt {LVT RVT SLVT} {
  read_liberty $lib/asap7sc7p5t_INVBUF_\${vt}_${corner}_nldm_220122.lib.gz
}
read_verilog $out/chains.v
link_design chains
create_clock -name clk -period 1000 [get_ports clk]
set_load 0.5 [all_outputs]
set_power_activity -global -activity 2.0
set_power_activity -input -activity 2.0
for {set i 0} {\$i < ${#cells[@]}} {incr i} {
  report_checks -to [get_ports o[\$i]] -unconstrained -digits 3
}
report_power -instances [get_cells c*_10] -digits 6
EOF
  sta -no_splash -exit "$out/$corner.tcl" > "$out/$corner.log" 2>&1
  if grep -q '^Error' "$out/$corner.log"; then
    grep '^Error' "$out/$corner.log"
    exit 1
  fi
done

python3 - "$out" "${cells[@]}" <<'PYTHON'
import re
import sys

out, cells = sys.argv[1], sys.argv[2:]
delays = {}
for line in open(f"{out}/SS.log"):
    match = re.match(r"\s*([\d.]+)\s+[\d.]+\s+[v^]\s+c(\d+)_10/Y \((\S+)\)", line)
    if match:
        delays[cells[int(match[2])]] = float(match[1])
powers = {}
for line in open(f"{out}/TT.log"):
    match = re.match(r"\s*\S+\s+\S+\s+\S+\s+([\d.e+-]+)\s+c(\d+)_10$", line)
    if match:
        powers[cells[int(match[2])]] = float(match[1]) * 1e6
missing = [cell for cell in cells if cell not in delays or cell not in powers]
if missing:
    sys.exit(f"delay_cells: no figures for {' '.join(missing)}")

# energy per ps of slow-corner delay, against the first cell
reference = powers[cells[0]] / delays[cells[0]]
print(f"{'cell':24} {'SS ps':>7} {'TT uW':>7} {'uW/ps':>7} {'ratio':>6}")
for cell in cells:
    delay, power = delays[cell], powers[cell]
    print(f"{cell:24} {delay:7.2f} {power:7.3f} {power / delay:7.4f} {power / delay / reference:6.2f}")
PYTHON
