#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan/run.sh NETLIST CHAIN_LIST [--fault SED_SCRIPT]
# SIMULATOR holds the simulator's command line. With --fault the netlist is
# copied, the sed script is applied to the copy, and the copy is simulated.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=$1
chains=$2
fault=""
if [ "${3:-}" = "--fault" ]; then
  fault=$4
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "run.sh: SIMULATOR is not set" >&2
  exit 2
fi
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "run.sh: $file not found" >&2; exit 2; }
done

build=build/dft/scan
if [ -n "$fault" ]; then
  build=build/dft/scan_fault
  mkdir -p "$build"
  sed -f "$fault" "$netlist" > "$build/netlist.v"
  if cmp -s "$netlist" "$build/netlist.v"; then
    echo "run.sh: $fault changed nothing in $netlist" >&2
    exit 2
  fi
  netlist=$build/netlist.v
fi
mkdir -p "$build"

# Kit cell models in place, zero delay
cell_models=${KIT_DIR:-$PDK_ROOT/sky130A/libs.ref}/sky130_fd_sc_hd/verilog
log=$build/scan.log
status=0
$SIMULATOR -f tests/scan/scan.f -DFUNCTIONAL -DUNIT_DELAY= \
  "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$netlist" \
  --top scan_tb +chains="$chains" > "$log" 2>&1 || status=1

grep '^SCAN\|^scan_tb' "$log" || true
summary=$(grep -E '^SCAN [0-9]+ passed, [0-9]+ failed' "$log" || true)
if [ -z "$summary" ]; then
  echo "run.sh: no result in $log" >&2
  tail -20 "$log" >&2
  exit 1
fi
echo "${summary#SCAN }"
if [ "$status" -ne 0 ] || [ "$(echo "$summary" | awk '{print $4}')" != "0" ]; then
  exit 1
fi
