#!/usr/bin/env bash
set -u

if (($# < 3)) || [[ $2 != -- ]]; then
    echo "usage: own_check.sh KEY -- COMMAND..." >&2
    exit 2
fi
key=$1
shift 2
pending=signoff/pending

"$@"
status=$?
row=$(awk -v key="$key" '$1 == key { $1 = ""; print substr($0, 2) }' "$pending" 2> /dev/null)

# A miss (status 1) may stand open while signoff/pending lists it. A check that
# could not run is never open.
if ((status == 0)) && [[ -n $row ]]; then
    echo "FAIL: $key passes, so its row in $pending must be removed"
    exit 1
fi
if ((status == 1)) && [[ -n $row ]]; then
    echo "OPEN  $key: $row"
    exit 0
fi
exit "$status"
