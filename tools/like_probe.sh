#!/bin/bash
# ----------------------------------------------------------------------------
# like_probe.sh  How far gatesyn's -like follows the base run after a change
# ----------------------------------------------------------------------------
# Usage: like_probe.sh OUT_DIR BASE_CHOICES NAME[:PATCH[:rekey]] ...
#
# For each NAME, copies rtl/ into OUT_DIR/NAME/src, applies PATCH (none for a
# bare NAME), and synthesizes the copy with tools/synth.tcl and SYNTH_LIKE set
# to BASE_CHOICES, as the release 1.3 patched synthesis does. With ':rekey' it
# synthesizes twice: the first run's operators that are not found among
# BASE_CHOICES take the base line of their kind and widths (like_rekey.py),
# and the second run follows that file.
#
# It prints one line a variant: the operators that FLOW-063 counts as built as
# the file tells, the choice lines not in BASE_CHOICES, the cells of FLOW-040,
# the MD5 of the netlist, and the gate count and structure signature
# (scripts/cone_signature.py) of the data cones of CONE_REGISTERS (two LMS
# error bits and two registers far from the change unless given). The
# environment is the Makefile's (SLOW_LIB, SRAM_LIB, the LEFs, SDC_FUNC,
# SYNTH_DONT_USE, DESIGN_TOP, RTL_FILES). A variant whose patch does not
# apply, whose run fails, whose log lacks FLOW-063 or FLOW-040, or whose cone
# cannot be traced makes the script exit 1.
set -u
out=$1; choices=$2; shift 2
[ -s "$choices" ] || { echo "like_probe: no operator choices in $choices"; exit 1; }
choices=$(readlink -f "$choices")
# Two LMS error bits, and two registers far from the change
cone_registers=${CONE_REGISTERS:-'u_equalizer.error_real[9]$_DFF_P_ u_equalizer.error_imag[0]$_DFF_P_
  u_frame_sync.u_cordic.turn[19]$_DFFE_PP_ u_timing_recovery.u_farrow_mid.term3[1][18]$_DFF_P_'}

synth() {  # synth DIR LIKE_FILE SRC_DIR
  local files="" f
  for f in $RTL_FILES; do files="$files $3/$f"; done
  mkdir -p "$1"
  SYNTH_DIR=$1 SYNTH_THREADS=4 SYNTH_LIKE=$2 RTL_FILES="$files" gatesyn tools/synth.tcl > "$1/synth.log" 2>&1
}

status=0
for spec in "$@"; do
  IFS=: read -r name patch_file mode <<< "$spec"
  dir=$out/$name
  rm -rf "$dir"; mkdir -p "$dir/src"; cp -r rtl "$dir/src/"
  if [ -n "$patch_file" ] && ! patch -d "$dir/src" -p1 --batch --forward --fuzz=0 -s < "$patch_file"; then
    echo "$name: $patch_file does not apply"; status=1; continue
  fi
  like=$choices
  if [ "$mode" = rekey ]; then
    if ! synth "$dir/first" "$choices" "$dir/src"; then
      echo "$name: first synthesis failed (see $dir/first/synth.log)"; status=1; continue
    fi
    if ! python3 tools/like_rekey.py "$choices" "$dir/first/choices.txt" "$dir/like.txt" \
         --pairs "$dir/like_pairs.txt" > "$dir/rekey.log"; then
      echo "$name: like_rekey.py failed"; cat "$dir/rekey.log"; status=1; continue
    fi
    like=$(readlink -f "$dir/like.txt")
  elif [ -n "$mode" ]; then
    echo "$name: unknown mode $mode"; status=1; continue
  fi
  if ! synth "$dir" "$like" "$dir/src"; then
    echo "$name: synthesis failed (see $dir/synth.log)"; status=1; continue
  fi
  followed=$(grep -o 'FLOW-063\] [0-9]* of [0-9]*' "$dir/synth.log" | sed 's/FLOW-063\] //')
  cells=$(grep -o 'FLOW-040\] [0-9]* cells' "$dir/synth.log" | sed 's/FLOW-040\] //')
  if [ -z "$followed" ] || [ -z "$cells" ]; then
    echo "$name: FLOW-063 or FLOW-040 missing in $dir/synth.log"; status=1; continue
  fi
  new=$(comm -13 <(grep ' / ' "$choices" | cut -d' ' -f1 | sort) \
                 <(grep ' / ' "$dir/choices.txt" | cut -d' ' -f1 | sort) | wc -l)
  # shellcheck disable=SC2086
  if ! cones=$(python3 scripts/cone_signature.py "$dir/$DESIGN_TOP.v" $cone_registers); then
    echo "$name: $cones"; status=1; continue
  fi
  echo "$name: followed $followed, new choice lines $new, $cells, netlist $(md5sum < "$dir/$DESIGN_TOP.v" | cut -c1-12)"
  echo "$cones" | sed "s/^/$name:   /"
done
exit $status
