#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh  Top-level testbench runs on the RTL or a patched copy
# ----------------------------------------------------------------------------
# Usage: tests/run_bench.sh [--patch FILE] "PLUSARGS" ...
# Each argument is one run, such as "+test=stops +seed=1". With --patch the
# RTL is copied, the patch is applied to the copy, and the runs use it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "usage: tests/run_bench.sh [--patch FILE] \"+test=NAME +seed=N\" ..."
  exit 2
fi

build=build/bench/rtl
rtl=rtl
if [ -n "$patch_file" ]; then
  build=build/bench/$(basename "$patch_file" .patch)
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 < "$patch_file"
  rtl=$build/rtl
fi
mkdir -p "$build"

# Design sources from design.json, with the RTL folder of this build
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" \
  | sed "s#rtl/#$rtl/#g")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top heze_demod_tb -Mdir "$build/obj" -o bench \
  tb/models/sram_macro_model.sv tb/models/clock_gate_cell_model.sv $sources tb/heze_demod_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

# A run passes on a last line of BENCH PASS with exit 0, as at sign-off
status=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $plusargs +period_ns=10 > "$log" 2>&1 && run_status=0 || run_status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $run_status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'bench %-28s PASS  %5.2f s\n' "$name" "$seconds"
  else
    printf 'bench %-28s FAIL  %5.2f s\n' "$name" "$seconds"
    grep -E '^ERROR|watchdog' "$log" | head -n 5 | sed 's/^/    /'
    status=1
  fi
done
exit $status
