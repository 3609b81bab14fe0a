#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pending_listed.sh  Pass a failed own check only if tb/pending lists it
# ----------------------------------------------------------------------------
# Usage: tests/pending_listed.sh KEY
key="$1"
if [ -f tb/pending ] && grep -q "^$key[[:space:]]" tb/pending; then
  echo "OPEN: $key failed and is listed in tb/pending:"
  grep "^$key[[:space:]]" tb/pending | sed 's/^/    /'
  exit 0
fi
echo "FAIL: $key failed and tb/pending does not list it"
exit 1
