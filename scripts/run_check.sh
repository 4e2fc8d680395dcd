#!/usr/bin/env bash
# Check runner with one verdict
set -uo pipefail

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $# -lt 3 ]; then
    echo "usage: run_check.sh [--expect-fail] NAME LOG COMMAND..." >&2
    exit 2
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the command and show its progress lines
# Only lines that start with the check's name are shown, and the log keeps everything.
echo "$name: running, log in $log"
start=$(date +%s)
"$@" 2>&1 | tee "$log" | grep --line-buffered "^$name:"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Read the check's own verdict
verdict=none
if grep -q "^$name: FAIL" "$log"; then
    verdict=fail
elif grep -q "^$name: PASS" "$log"; then
    verdict=pass
fi

if [ $expect_fail -eq 1 ]; then
    if [ $status -ne 0 ] && [ $verdict = fail ]; then
        echo "selftest-$name: PASS, the check failed on the bad input as it should (exit $status, $seconds s)"
        exit 0
    fi
    if [ $status -eq 0 ]; then
        echo "selftest-$name: FAIL, the check passed on a bad input"
    else
        echo "selftest-$name: FAIL, the check stopped without its verdict (exit $status), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
    exit 1
fi

if [ $status -eq 0 ] && [ $verdict = pass ]; then
    echo "check-$name: PASS ($seconds s)"
    exit 0
fi
if [ $verdict = none ]; then
    echo "check-$name: FAIL, the check stopped without its verdict (exit $status), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
else
    echo "check-$name: FAIL (exit $status, $seconds s)"
fi
exit 1
