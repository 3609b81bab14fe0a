#!/bin/bash
# ----------------------------------------------------------------------------
# read_handoff_faults.sh  Hand-off read-back on views with planted faults
# ----------------------------------------------------------------------------
# Run: scripts/read_handoff_faults.sh HANDOFF_DIR FINAL_LOG OUT_DIR

handoff=$(realpath "$1")
final_log=$2
out=$3
views=$out/views
rm -rf "$out"
mkdir -p "$views"

# ============================================================================
# Faulty views
# ============================================================================

# Layout, netlist and parasitics are linked unchanged
for view in heze_demod.gds heze_demod.v heze_demod_ss.spef heze_demod_ff.spef heze_demod_scan_shift.sdc; do
    ln -s "$handoff/$view" "$views/$view"
done

# LEF: sym_valid dropped, adc_clk moved from met3 to met4
python3 - "$handoff/heze_demod.lef" "$views/heze_demod.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"  PIN sym_valid\n.*?  END sym_valid\n", "", text, flags=re.S)
pin = re.search(r"  PIN adc_clk\n.*?  END adc_clk\n", text, flags=re.S)
text = text.replace(pin.group(0), pin.group(0).replace("LAYER met3 ;\n        RECT", "LAYER met4 ;\n        RECT"))
open(sys.argv[2], "w").write(text)
EOF

# SDC: the budget procedures sourced again, every clock 0.1 ns faster
{
    echo "source /opt/signoff/sdc.tcl"
    awk '/^create_clock/ { for (i = 1; i < NF; i++) if ($i == "-period") $(i + 1) = sprintf("%.4f", $(i + 1) - 0.1) }
         { print }' "$handoff/heze_demod_func.sdc"
} > "$views/heze_demod_func.sdc"

# Models: no setup arc at adc_data[0] in ss, and ff a copy of ss, as a
# session with both corners would give
python3 - "$handoff/heze_demod_ss.lib" "$views" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
open(f"{sys.argv[2]}/heze_demod_ff.lib", "w").write(text.replace("heze_demod_ss", "heze_demod_ff"))
start = text.index('pin("adc_data[0]")')
setup = text.index("timing_type : setup_rising;", start)
group = text.rindex("timing() {", start, setup)
depth = 0
for end in range(group, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if text[end] == "}" and depth == 0:
        break
open(f"{sys.argv[2]}/heze_demod_ss.lib", "w").write(text[:group] + text[end + 1:])
EOF

# ============================================================================
# Read-back
# ============================================================================

scripts/read_handoff.sh "$views" "$final_log" "$out/read" > "$out/read.log" 2>&1
status=$?
cat "$out/read.log"
echo "read_handoff.sh exit $status"

# Each planted fault must show
missed=0
while IFS='|' read -r fault pattern; do
    if grep -q -e "$pattern" "$out/read.log"; then
        echo "caught  $fault"
    else
        echo "MISSED  $fault"
        missed=1
    fi
done <<'EOF'
sym_valid pin dropped from the LEF|port sym_valid of heze_demod.v has no LEF pin
adc_clk pin moved to met4|adc_clk: LEF met4
budget procedures sourced in the SDC|FAIL  hand-off SDC sources a file
clocks 0.1 ns faster|^FAIL setup
setup arc of adc_data\[0\] dropped|ss: adc_data\[0\] lacks setup_rising
ff model with ss clock-to-output|outputs have an ff clock-to-output
EOF

[ $status -ne 0 ] && [ $missed -eq 0 ]
