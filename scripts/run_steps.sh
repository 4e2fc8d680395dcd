#!/usr/bin/env bash
# Run named make targets in order and count the results
# Usage: run_steps.sh NAME:TARGET ...   A step that fails stops the run.
set -uo pipefail
passed=0
failed=0
for step in "$@"; do
    name=${step%%:*}
    target=${step#*:}
    start=$(date +%s)
    echo "== step $name: make $target"
    if make --no-print-directory $target; then
        passed=$((passed + 1))
        echo "== step $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "== step $name FAILED after $(( $(date +%s) - start )) s"
        break
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
