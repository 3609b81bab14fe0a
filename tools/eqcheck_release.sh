#!/bin/bash
# ----------------------------------------------------------------------------
# eqcheck_release.sh  Equivalence of a netlist with a release netlist
# ----------------------------------------------------------------------------
# Usage: tools/eqcheck_release.sh [--close-one-gate] GOLDEN CANDIDATE RUN_DIR
# Folds the macro clock gates of both netlists into the macro selects, writes
# them and the job file under RUN_DIR, then runs eqcheck there. Exits as
# eqcheck does.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fault=
if [ "${1:-}" = --close-one-gate ]; then
  fault=$1
  shift
fi
golden=$1
candidate=$2
run_dir=$3
for netlist in "$golden" "$candidate"; do
  [ -f "$netlist" ] || { echo "eqcheck_release.sh: $netlist not found" >&2; exit 5; }
done

# eqcheck refuses paths through a symbolic link, and build/ is one
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")
inputs=$run_dir/in
rm -f "$inputs"/*
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# Macro clock gates as selects
# eqcheck compares a macro at its pins, so a gated clk0 would differ from the
# release's clock. Each gate before clk0 is moved into csb0 instead, which
# holds because a deselected macro ignores its clock edge.
python3 tools/fold_macro_gates.py "$golden" "$inputs/golden.v" "$SRAM_NAME" > "$run_dir/fold.log"
python3 tools/fold_macro_gates.py $fault "$candidate" "$inputs/candidate.v" "$SRAM_NAME" >> "$run_dir/fold.log"
cat "$run_dir/fold.log"

# Job
# Registers are paired one to one, and a kit clock gate before them stands
# for their enable, as the release netlist has it on enable flops.
cat > "$run_dir/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$slow_lib', '$sram_lib']
mode: ${EQCHECK_RELEASE_MODE:-strict}
clock_gates: as_enables
clock: ['adc_clk', 'dsp_clk', 'dec_clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: ${EQCHECK_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$run_dir"
status=0
/usr/bin/time -f "eqcheck wall %e s, peak %M KB" eqcheck --config job.yaml > run.log 2>&1 || status=$?
summary=$(grep -m 3 'Found difference' run.log; grep -E 'diagnosis|Verdict|wall .* s, peak' run.log) || true
if [ -n "$summary" ]; then echo "$summary"; else tail -20 run.log; fi
exit $status
