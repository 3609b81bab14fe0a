#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pending_listed.sh  Pass a failed own check only if signoff/pending lists it
# ----------------------------------------------------------------------------
# Usage: tests/pending_listed.sh KEY
key="$1"
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  echo "OPEN: $key failed and is listed in signoff/pending:"
  grep "^$key[[:space:]]" signoff/pending | sed 's/^/    /'
  exit 0
fi
echo "FAIL: $key failed and signoff/pending does not list it"
exit 1
