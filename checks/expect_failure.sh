#!/usr/bin/env bash
set -u

expected=()
while (($# > 0)) && [[ $1 != -- ]]; do
    expected+=("$1")
    shift
done
if (($# < 2)); then
    echo "usage: expect_failure.sh TEXT... -- COMMAND..." >&2
    exit 2
fi
shift

output=$("$@" 2>&1 < /dev/null)
status=$?
if ((status == 0)); then
    echo "NOT DETECTED: '$*' passed on a bad input"
    echo "$output" | tail -n 10
    exit 1
fi
for text in "${expected[@]}"; do
    if ! grep -qF -- "$text" <<< "$output"; then
        echo "NOT DETECTED: '$*' failed without '$text'"
        echo "$output" | tail -n 10
        exit 1
    fi
done
echo "detected ($status): $*"
