#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_units.sh  Build and run every unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/run_units.sh [verilator|fourstate] [UNIT...]
set -uo pipefail
cd "$(dirname "$0")/.."

simulator="${1:-verilator}"
shift || true
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  for list in tests/unit/*.f; do
    units+=("$(basename "$list" .f)")
  done
fi

out="build/tests/units/$simulator"
mkdir -p "$out"
passed=0
failed=0

for unit in "${units[@]}"; do
  log="$out/$unit.log"
  bench_file="$(grep -E '_tb\.sv$' "tests/unit/$unit.f" | tail -n 1)"
  top="$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$bench_file" | tail -n 1)"
  case "$simulator" in
    verilator)
      rm -rf "$out/$unit.obj"
      {
        verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module "$top" \
          --Mdir "$out/$unit.obj" -o "$top" -f "tests/unit/$unit.f" \
        && "$out/$unit.obj/$top"
      } >"$log" 2>&1
      status=$?

      # Directed cases of a unit, one line of plusargs each
      if [ $status -eq 0 ] && [ -f "tests/unit/$unit.runs" ]; then
        while read -r plusargs; do
          [ -z "$plusargs" ] && continue
          echo "run: $plusargs" >>"$log"
          # shellcheck disable=SC2086
          "$out/$unit.obj/$top" $plusargs >>"$log" 2>&1 || status=1
        done <"tests/unit/$unit.runs"
      fi
      (exit $status)
      ;;
    fourstate)
      tools/simulate.sh "tests/unit/$unit.f" "$top" 1 >"$log" 2>&1
      ;;
    *)
      echo "unknown simulator: $simulator"
      exit 2
      ;;
  esac
  status=$?

  # A unit passes only on exit 0, a BENCH PASS line and no BENCH FAIL line
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "unit $unit ($simulator): PASS"
    passed=$((passed + 1))
  else
    echo "unit $unit ($simulator): FAIL, see $log"
    tail -n 5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "units: $passed passed, $failed failed"
[ $failed -eq 0 ]
