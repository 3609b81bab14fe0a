#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Every check of a landing, with a pass/fail count
# ----------------------------------------------------------------------------
# Usage: tests/ci.sh [STEP...]   (default: every step, in order)
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# Steps in order; each is a make target
all_steps=(units-verilator units-fourstate acceptance acceptance-fault xcheck
           bench bench-fault flow route-check clock-check floorplan-check early scan-sim equivalence)
steps=("$@")
[ ${#steps[@]} -eq 0 ] && steps=("${all_steps[@]}")

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "ci-$step" >"$out/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  printf '%-18s %s  %4d s\n' "$step" "$result" "$(( $(date +%s) - start ))"
  [ "$result" = FAIL ] && tail -n 15 "$out/$step.log" | sed 's/^/    /'
done

[ $failed -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
