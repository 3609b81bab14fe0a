#!/bin/bash
# ----------------------------------------------------------------------------
# read_handoff.sh  Every hand-off view read back once
# ----------------------------------------------------------------------------
# Run: scripts/read_handoff.sh HANDOFF_DIR FINAL_TIMING_LOG OUT_DIR
# Env: READ_LIBS_ss, READ_LIBS_ff, READ_THREADS, PYTHON_EXE

handoff=$1
final_log=$2
out=$3
threads=${READ_THREADS:-4}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
mkdir -p "$out"
status=0

# Constraints stand alone
grep -n 'source\|/opt/\|/work/\|/var/\|/home/\|/root/\|/tmp/' \
    "$handoff"/heze_demod_func.sdc "$handoff"/heze_demod_func_110.sdc "$handoff"/heze_demod_scan_shift.sdc \
    > "$out"/sdc_grep.log
if [ -s "$out"/sdc_grep.log ]; then
    echo "FAIL  hand-off SDC sources a file or names a path"
    cat "$out"/sdc_grep.log
    status=1
else
    echo "pass  hand-off SDC has no source line and no outside path"
fi

# Abstract against layout and kit rules
"$python" scripts/read_lef_gds.py "$handoff" > "$out"/lef_gds.log 2>&1 || status=1
grep '^FAIL\|^read_lef_gds:' "$out"/lef_gds.log
grep -q '^read_lef_gds:' "$out"/lef_gds.log || { echo "FAIL  read_lef_gds did not finish"; status=1; }

# Netlist ports, antenna figures and supply connections
python3 scripts/read_netlists.py "$handoff" > "$out"/netlists.log 2>&1 || status=1
grep '^FAIL\|^read_netlists:' "$out"/netlists.log
grep -q '^read_netlists:' "$out"/netlists.log || { echo "FAIL  read_netlists did not finish"; status=1; }

# Timing models
python3 scripts/read_handoff_model.py "$handoff" > "$out"/model.log 2>&1 || status=1
grep '^FAIL\|^read_handoff_model:' "$out"/model.log || { echo "FAIL  read_handoff_model did not finish"; status=1; }
for corner in ss ff; do
    HANDOFF=$handoff READ_CORNER=$corner sta -no_splash -exit scripts/read_handoff_model.tcl \
        > "$out"/model_$corner.log 2>&1 || status=1
    grep '^read_handoff_model:' "$out"/model_$corner.log || { echo "FAIL  $corner model not read"; status=1; }
done

# Timing of each mode and corner in a fresh session
for mode in func func_110 scan_shift; do
    for corner in ss ff; do
        libs=READ_LIBS_$corner
        HANDOFF=$handoff READ_MODE=$mode READ_CORNER=$corner READ_LIBS=${!libs} \
            sta -threads "$threads" -no_splash -exit scripts/read_handoff.tcl \
            > "$out"/timing_${mode}_$corner.log 2>&1 || status=1
        grep '^read_handoff: .* setup' "$out"/timing_${mode}_$corner.log \
            || { echo "FAIL  $mode $corner not timed"; status=1; }
    done
done

# Slack of each mode and corner against the flow's final report, within 5 ps
tolerance=0.005
for mode in func func_110 scan_shift; do
    for corner in ss ff; do
        flow=$(grep "^final: $mode $corner setup" "$final_log")
        read_back=$(grep "^read_handoff: $mode $corner setup" "$out"/timing_${mode}_$corner.log)
        if [ -z "$flow" ] || [ -z "$read_back" ]; then
            echo "FAIL  $mode $corner: no figure to compare"
            status=1
            continue
        fi
        read -r flow_setup flow_hold <<< "$(sed -E 's/.*setup WNS (\S+) .*hold WNS (\S+) .*/\1 \2/' <<< "$flow")"
        read -r read_setup read_hold <<< "$(sed -E 's/.*setup WNS (\S+) .*hold WNS (\S+) .*/\1 \2/' <<< "$read_back")"
        verdict=$(awk -v a="$flow_setup" -v b="$read_setup" -v c="$flow_hold" -v d="$read_hold" -v t=$tolerance \
            'BEGIN { s = b - a; h = d - c; printf "%s setup %+.3f ns, hold %+.3f ns", \
                     (s > t || s < -t || h > t || h < -t) ? "FAIL" : "pass", s, h }')
        echo "$verdict  $mode $corner read back against the flow's final report"
        [[ $verdict == FAIL* ]] && status=1
    done
done

exit $status
