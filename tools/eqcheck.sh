#!/bin/bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a flow netlist with the RTL
# ----------------------------------------------------------------------------
# Usage: tools/eqcheck.sh NETLIST RUN_DIR
# Writes the reference, a copy of the netlist without the scan outputs and
# the job file under RUN_DIR, then runs eqcheck there. Exits as eqcheck does.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=$1
run_dir=$2
[ -f "$netlist" ] || { echo "eqcheck.sh: $netlist not found" >&2; exit 5; }

# eqcheck refuses paths through a symbolic link, and build/ is one
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")
inputs=$run_dir/in
rm -f "$inputs"/*
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# Reference without the scan outputs
gatesyn ref --top "$DESIGN_TOP" --lib "$slow_lib" --lib "$sram_lib" \
  --remove-port scan_out --findings "$inputs/findings.txt" --threads 4 \
  -o "$inputs/ref.v" $RTL_FILES > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log" >&2; exit 4; }

# Netlist copy without the scan outputs
python3 - "$netlist" "$inputs/netlist.v" "$DESIGN_TOP" <<'PYTHON'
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

# Job
# Every clock is listed, so the control rule is off: glitches and crossings
# are left to the crossing check. An x of the RTL (default arms of case
# statements) may take any value.
cat > "$run_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$slow_lib', '$sram_lib']
mode: replace
golden_x: dont_care
coarse_cells: true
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
grep -E 'Verdict|wall .* s, peak' run.log || tail -20 run.log
exit $status
