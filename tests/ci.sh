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
all_steps=(constraints units-verilator units-fourstate acceptance acceptance-fault xcheck
           bench bench-110 bench-repairs bench-fault flow route-check clock-check floorplan-check early scan-sim equivalence)
steps=("$@")
[ ${#steps[@]} -eq 0 ] && steps=("${all_steps[@]}")

# The sign-off bench group (bench, coverage and mutants) is the longest step
# and shares no file with the flow, so it runs beside the other steps. The
# thread counts of the two add up to the machine's cores.
background=(bench)
declare -A start_with=()

passed=0
failed=0
failures=()

report() {
  local step=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf '%-18s %s  %4d s\n' "$step" PASS "$seconds"
  else
    failed=$((failed + 1))
    failures+=("$step")
    printf '%-18s %s  %4d s\n' "$step" FAIL "$seconds"
    tail -n 15 "$out/$step.log" | sed 's/^/    /'
  fi
}

# Background steps
declare -A pids starts
start_background() {
  local step=$1
  starts[$step]=$(date +%s)
  make --no-print-directory "ci-$step" >"$out/$step.log" 2>&1 &
  pids[$step]=$!
  echo "$step: started beside the other steps"
}

for step in "${steps[@]}"; do
  if [[ " ${background[*]} " == *" $step "* ]]; then
    after=${start_with[$step]:-}
    if [ -z "$after" ] || [[ " ${steps[*]} " != *" $after "* ]]; then
      start_background "$step"
    fi
  fi
done

# Steps in order
for step in "${steps[@]}"; do
  [[ " ${background[*]} " == *" $step "* ]] && continue
  for waiting in "${!start_with[@]}"; do
    if [ "${start_with[$waiting]}" = "$step" ] && [[ " ${steps[*]} " == *" $waiting "* ]]; then
      start_background "$waiting"
    fi
  done
  start=$(date +%s)
  status=0
  make --no-print-directory "ci-$step" >"$out/$step.log" 2>&1 || status=$?
  report "$step" "$status" $(( $(date +%s) - start ))
done

for step in "${!pids[@]}"; do
  status=0
  wait "${pids[$step]}" || status=$?
  report "$step" "$status" $(( $(date +%s) - ${starts[$step]} ))
done

[ $failed -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
