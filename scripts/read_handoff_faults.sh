#!/bin/bash
# ----------------------------------------------------------------------------
# read_handoff_faults.sh  Hand-off read-back on views with planted faults
# ----------------------------------------------------------------------------
# Run: scripts/read_handoff_faults.sh HANDOFF_DIR FINAL_LOG OUT_DIR [BLOATED_LEF]
# Env: PYTHON_EXE

handoff=$(realpath "$1")
final_log=$2
out=$3
bloated_lef=$4
python=${PYTHON_EXE:-/opt/eda/bin/python3}
views=$out/views
rm -rf "$out"
mkdir -p "$views"

# ============================================================================
# Faulty views
# ============================================================================

# Timing netlist and parasitics are linked unchanged
for view in heze_demod.v heze_demod_ss.spef heze_demod_ff.spef heze_demod_scan_shift.sdc; do
    ln -s "$handoff/$view" "$views/$view"
done

# LEF: sym_valid dropped, adc_clk moved from met3 to met4, adc_data[1] with
# 0.1 um2 more gate area, an obstruction over bbf_in[0], the opening of
# bbf_in[10] widened 0.875 um into the block, the first met5 strap left
# unobstructed
python3 - "$handoff/heze_demod.lef" "$views/heze_demod.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()


def pin_text(name):
    return re.search(rf" *PIN {re.escape(name)}\n.*?END {re.escape(name)}\n", text, flags=re.S).group(0)


def pin_box(name):
    return tuple(map(float, re.search(r"RECT ([^;]*);", pin_text(name)).group(1).split()))


def subtract(boxes, cut):
    cx0, cy0, cx1, cy1 = cut
    result = []
    for x0, y0, x1, y1 in boxes:
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            result.append((x0, y0, x1, y1))
            continue
        pieces = [(x0, y0, max(x0, cx0), y1), (min(x1, cx1), y0, x1, y1),
                  (max(x0, cx0), y0, min(x1, cx1), cy0), (max(x0, cx0), cy1, min(x1, cx1), y1)]
        result += [box for box in pieces if box[2] > box[0] and box[3] > box[1]]
    return result


text = text.replace(pin_text("sym_valid"), "")
pin = pin_text("adc_clk")
text = text.replace(pin, pin.replace("LAYER met3 ;", "LAYER met4 ;"))
pin = pin_text("adc_data[1]")
gate = float(re.search(r"ANTENNAGATEAREA (\S+)", pin).group(1))
text = text.replace(pin, re.sub(r"ANTENNAGATEAREA \S+", f"ANTENNAGATEAREA {gate + 0.1:.4f}", pin))

# Obstructions rewritten from their rectangles
head, rest = re.split(r"\n *OBS *\n", text)
sections = re.split(r"^ *LAYER (\S+) ;\n", rest.split("\n    END\n")[0], flags=re.M)[1:]
boxes = {layer: [tuple(map(float, line.split()[1:5])) for line in body.splitlines() if "RECT" in line]
         for layer, body in zip(sections[::2], sections[1::2])}
boxes["met2"].append(pin_box("bbf_in[0]"))
x0, _, x1, y1 = pin_box("bbf_in[10]")
boxes["met2"] = subtract(boxes["met2"], (x0 - 0.14, y1 + 0.14, x1 + 0.14, y1 + 1.015))
boxes["met5"] = boxes["met5"][1:]
with open(sys.argv[2], "w") as lef:
    lef.write(head + "\n    OBS\n")
    for layer, layer_boxes in boxes.items():
        lef.write(f"        LAYER {layer} ;\n")
        for box in layer_boxes:
            lef.write(f"            RECT {' '.join(f'{value:.3f}' for value in box)} ;\n")
    lef.write("    END\nEND heze_demod\n\nEND LIBRARY\n")
EOF

# GDS: a met3 box in the opening of adc_data[0], 0.15 um clear of its pin
"$python" - "$handoff/heze_demod.gds" "$views/heze_demod.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("heze_demod").shapes(layout.layer(70, 20)).insert(db.Box(100, 1491200, 600, 1491350))
layout.write(sys.argv[2])
EOF

# Power netlist: VDD no longer a port, one flip-flop without VPWR
python3 - "$handoff/heze_demod_pwr.v" "$views/heze_demod_pwr.v" <<'EOF'
import sys
text = open(sys.argv[1]).read()
text = text.replace("    VDD,\n", "", 1).replace(" inout VDD;\n", "", 1)
start = text.index("\\u_adc_control.count[0]$_DFFE_PP0P_ ")
end = text.index(";", start)
text = text[:start] + text[start:end].replace(",\n    .VPWR(VDD))", ")") + text[end:]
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

# Bloated abstract of release 1.0 in place of the routable one. Without a
# copy of it, the outline is written as the obstruction of every layer, as
# that abstract had it.
bloated=$out/views_bloated
mkdir -p "$bloated"
for view in heze_demod.gds heze_demod.v heze_demod_pwr.v; do
    ln -s "$handoff/$view" "$bloated/$view"
done
if [ -n "$bloated_lef" ]; then
    cp "$bloated_lef" "$bloated/heze_demod.lef"
else
    awk '/^ *SIZE / { width = $2; height = $4 }
         /^ *OBS *$/ { print; skip = 1
                       for (i = 0; i <= 5; i++)
                           printf "        LAYER %s ;\n            RECT 0 0 %s %s ;\n", i ? "met" i : "li1", width, height }
         skip && /^ *END *$/ { skip = 0 }
         !skip { print }' "$handoff/heze_demod.lef" > "$bloated/heze_demod.lef"
fi

# ============================================================================
# Read-back
# ============================================================================

scripts/read_handoff.sh "$views" "$final_log" "$out/read" > "$out/read.log" 2>&1
status=$?
cat "$out/read.log"
echo "read_handoff.sh exit $status"

# The bloated abstract concerns only the abstract and netlist steps
{
    "$python" scripts/read_lef_gds.py "$bloated"
    python3 scripts/read_netlists.py "$bloated"
} > "$out/read_bloated.log" 2>&1
grep '^FAIL\|^read_lef_gds:\|^read_netlists:' "$out/read_bloated.log"
grep -q '^read_lef_gds: [1-9]' "$out/read_bloated.log"
bloated_status=$?
echo "bloated abstract rejected: $([ $bloated_status -eq 0 ] && echo yes || echo no)"

# Each planted fault must show
missed=0
while IFS='|' read -r fault log pattern; do
    if grep -q -e "$pattern" "$out/$log"; then
        echo "caught  $fault"
    else
        echo "MISSED  $fault"
        missed=1
    fi
done <<'EOF'
sym_valid pin dropped from the LEF|read.log|port sym_valid of heze_demod.v has no LEF pin
adc_clk pin moved to met4|read.log|adc_clk: LEF met4
obstruction over the met2 pin bbf_in\[0\]|read.log|met2: obstruction within .* of 1 pins .*bbf_in\[0\]
opening of bbf_in\[10\] widened|read.log|met2: .* um2 open away from every pin
first met5 strap unobstructed|read.log|met5: .* of GDS met5 .* neither obstructed nor pin
foreign met3 in the opening of adc_data\[0\]|read.log|met3: 1 openings hold GDS metal not connected .*adc_data\[0\]
gate area of adc_data\[1\] 0.1 um2 higher|read.log|adc_data\[1\]: LEF gate 0.3475 .* netlist gate 0.2475
VDD dropped from the power netlist's ports|read.log|LEF pin VDD is no port of heze_demod_pwr.v
VPWR of one flip-flop left open|read.log|supply pins not tied .*count\[0\]\$_DFFE_PP0P_/VPWR=open
budget procedures sourced in the SDC|read.log|FAIL  hand-off SDC sources a file
clocks 0.1 ns faster|read.log|^FAIL setup
setup arc of adc_data\[0\] dropped|read.log|ss: adc_data\[0\] lacks setup_rising
ff model with ss clock-to-output|read.log|outputs have an ff clock-to-output
bloated abstract over the met2 pins|read_bloated.log|met2: obstruction within .* of 396 pins
bloated abstract over the supply pins|read_bloated.log|met5: obstruction over the supply pins
EOF

[ $status -ne 0 ] && [ $bloated_status -eq 0 ] && [ $missed -eq 0 ]
