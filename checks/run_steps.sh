#!/usr/bin/env bash
set -u

if (($# < 2)); then
    echo "usage: run_steps.sh LOG_FOLDER TARGET..." >&2
    exit 2
fi
log_folder=$1
shift
mkdir -p "$log_folder"
rm -f "$log_folder"/*.log "$log_folder"/summary

passed=0
failed=0
failures=()
for target in "$@"; do
    log="$log_folder/$target.log"
    start=$SECONDS
    if ${MAKE:-make} --no-print-directory "$target" > "$log" 2>&1 < /dev/null; then
        passed=$((passed + 1))
        echo "PASS  $target ($((SECONDS - start)) s)"
        grep "^OPEN " "$log" | sed 's/^/        /'
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "FAIL  $target ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/        /'
    fi
done

summary="$passed passed, $failed failed"
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "$summary" > "$log_folder/summary"
echo "$summary"
((failed == 0))
