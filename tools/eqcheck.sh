#!/bin/bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a flow netlist with the RTL
# ----------------------------------------------------------------------------
# Usage: tools/eqcheck.sh NETLIST RUN_DIR
# The proof runs in two jobs. The first proves the synthesized netlist
# ($SYNTH_NETLIST) against the RTL, guided by the synthesis stages in
# $SYNTH_STAGES (one folder, or several parted by spaces). The second proves NETLIST against the synthesized netlist,
# register by register, and is left out when NETLIST is the synthesized one.
# Exits 0 when every job that ran exits 0, else with the first other status.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=$1
run_dir=$2
stage_dirs=($SYNTH_STAGES)
[ ${#stage_dirs[@]} -gt 0 ] || { echo "eqcheck.sh: SYNTH_STAGES is empty" >&2; exit 5; }
for file in "$netlist" "$SYNTH_NETLIST" "${stage_dirs[@]/%//hints.lec}"; do
  [ -f "$file" ] || { echo "eqcheck.sh: $file not found" >&2; exit 5; }
done
layout_step=1
[ "$(realpath "$netlist")" = "$(realpath "$SYNTH_NETLIST")" ] && layout_step=0

# eqcheck refuses paths through a symbolic link, and build/ is one
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# Netlist copy without the scan outputs
strip_scan_out() {
  python3 - "$1" "$2" "$DESIGN_TOP" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header.group(1), count=1)
if ports == header.group(1):
    sys.exit("eqcheck.sh: no scan_out in the port list of " + top)
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck.sh: no scan_out declaration in " + source)
open(target, "w").write(text)
PYTHON
}

# Job keys of both steps
# Every clock is listed, so the control rule is off: glitches and crossings
# are left to the crossing check.
common_keys() {
  cat <<JOB
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$slow_lib', '$sram_lib']
clock: ['adc_clk', 'dsp_clk', 'dec_clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
}

run_job() {
  local step=$1
  local status=0
  (cd "$run_dir/$step" &&
     /usr/bin/time -f "eqcheck wall %e s, peak %M KB" eqcheck --config job.yaml > run.log 2>&1) || status=$?
  echo "# $step"
  summary=$(grep -m 3 'Found difference' "$run_dir/$step/run.log"; \
            grep -E 'diagnosis|Verdict|wall .* s, peak' "$run_dir/$step/run.log") || true
  if [ -n "$summary" ]; then echo "$summary"; else tail -20 "$run_dir/$step/run.log"; fi
  return $status
}

# ============================================================================
# Step 1: synthesized netlist against the RTL
# ============================================================================

# The reference has no scan outputs. The stages lead from the reference to
# the netlist and are only hints: nothing in them is taken as proved. An x of
# the RTL (default arms of case statements) may take any value.
rtl_dir=$run_dir/rtl
inputs=$rtl_dir/in
rm -rf "$inputs"
mkdir -p "$inputs"
gatesyn ref --top "$DESIGN_TOP" --lib "$slow_lib" --lib "$sram_lib" \
  --remove-port scan_out --findings "$inputs/findings.txt" --threads 4 \
  -o "$inputs/ref.v" $RTL_FILES > "$rtl_dir/ref.log" 2>&1 \
  || { tail -20 "$rtl_dir/ref.log" >&2; exit 4; }
strip_scan_out "$SYNTH_NETLIST" "$inputs/netlist.v"

# A netlist edited after synthesis takes the stages of both runs that it
# stems from, so that the unchanged cones follow the first and the change
# the second
hints=()
for index in "${!stage_dirs[@]}"; do
  cp -r "${stage_dirs[$index]}" "$inputs/stages_$index"
  hints+=("'in/stages_$index'")
done

{
  cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
hints: [$(IFS=,; echo "${hints[*]}")]
JOB
  common_keys
} > "$rtl_dir/job.yaml"

status=0
run_job rtl || status=$?
[ $status -ne 0 ] && exit $status
[ $layout_step -eq 0 ] && exit 0

# ============================================================================
# Step 2: layout netlist against the synthesized netlist
# ============================================================================

# Registers pair one to one by name. The layout copies each group clock gate
# once per cluster of registers, so copies of a gate are taken to power up
# alike, and a kit clock gate may stand for the enable of its registers.
layout_dir=$run_dir/layout
inputs=$layout_dir/in
rm -rf "$inputs"
mkdir -p "$inputs"
strip_scan_out "$SYNTH_NETLIST" "$inputs/golden.v"
strip_scan_out "$netlist" "$inputs/candidate.v"

{
  cat <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
registers: paired
mode: strict
clock_gates: as_enables
cloned_gates: allow
JOB
  common_keys
} > "$layout_dir/job.yaml"

run_job layout
