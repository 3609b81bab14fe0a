#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh  Four-state simulation of a file list
# ----------------------------------------------------------------------------
# Usage: tools/simulate.sh FILELIST TOP [SEED] [PLUSARGS...]
# Compiles and runs at once; exits 1 on $error or a failed assertion.
set -uo pipefail
list="$1"
top="$2"
seed="${3:-1}"
shift 3 2>/dev/null || shift $#
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
