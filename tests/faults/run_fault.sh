#!/bin/bash
# ----------------------------------------------------------------------------
# run_fault.sh  Run top-level bench runs, optionally on patched RTL
# ----------------------------------------------------------------------------
# Usage: tests/faults/run_fault.sh [--patch FILE] [RUN ...]
# RUN is a test name of the bench's list in design.json (default: every run).
# With --patch the RTL is copied, the patch is applied to the copy, and the
# bench is built on it. Exit status is 0 only when every run passes.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
runs=("$@")

build=build/bench_fault/design
rtl=rtl
if [ -n "$patch_file" ]; then
  build=build/bench_fault/$(basename "$patch_file" .patch)
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 < "$patch_file"
  rtl=$build/rtl
fi
mkdir -p "$build"

# Sources and plusargs from design.json, with the RTL folder of this build
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" \
  | sed "s#rtl/#$rtl/#g")
mapfile -t plusargs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# Same switches as the sign-off bench build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -CFLAGS -O1 --top-module heze_demod_tb -Mdir "$build/obj" -o bench \
  tb/models/sram_macro_model.sv tb/models/clock_gate_cell_model.sv $sources tb/heze_demod_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 2; }

status=0
for entry in "${plusargs[@]}"; do
  name=$(sed -n 's/.*+test=\([A-Za-z_0-9]*\).*/\1/p' <<< "$entry")
  if [ ${#runs[@]} -gt 0 ] && ! printf '%s\n' "${runs[@]}" | grep -qx "$name"; then
    continue
  fi
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$entry")
  log=$build/$name.log
  run_status=0
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+"$seed" $entry +period_ns=10 > "$log" 2>&1 || run_status=$?
  if [ $run_status -eq 0 ] && grep -q '^BENCH PASS' "$log" \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  printf '%-12s %s  %s\n' "$name" "$result" "$(grep -m 3 '^ERROR' "$log" | cut -c1-150 | tr '\n' ' ')"
done
exit $status
