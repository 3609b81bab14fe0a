#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the stop and restart acceptance test
# ----------------------------------------------------------------------------
# Usage: tests/stop_restart/run.sh [--patch FILE] [SEED ...]
# With --patch the RTL is copied, the patch is applied to the copy, and the
# test runs on it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
seeds=("${@:-1}")

build=build/stop_restart
rtl=rtl
if [ -n "$patch_file" ]; then
  build=build/stop_restart_patched
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 < "$patch_file"
  rtl=$build/rtl
fi
mkdir -p "$build"

# Design sources from design.json, with the RTL folder of this run
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" \
  | sed "s#rtl/#$rtl/#g")

# Unoptimized C++ builds in under a minute; an optimized build takes about five
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top stop_restart_tb -Mdir "$build/obj" -o stop_restart \
  -f tests/stop_restart/stop_restart.f $sources > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  "$build/obj/stop_restart" +seed="$seed" | tee "$build/seed_$seed.log" | grep -v "^- " || true
  grep -q "^STOP_RESTART PASS" "$build/seed_$seed.log" || status=1
done
exit $status
