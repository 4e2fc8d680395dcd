#!/usr/bin/env bash
# Clock tree check over modes and corners
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: check_clock_tree.sh WORK LAYOUT [SPEF]" >&2
    exit 2
fi
work=$1
layout=$2
spef=${3:-}

fail() {
    echo "clock-tree: FAIL, $*"
    exit 1
}

mkdir -p "$work"
test -f "$layout" || fail "$layout does not exist"
test -z "$spef" || test -f "$spef" || fail "$spef does not exist"
test -n "${LAYOUT_TOOL:-}" || fail "no layout tool is set"
test -n "${CLOCK_TREE_MODES:-}" || fail "no modes are set"
test -n "${CLOCK_TREE_CORNERS:-}" || fail "no corners are set"
echo "clock-tree: $layout${spef:+ with $spef}"

# Run one session for each mode and corner
failed=0
sessions=0
for mode_sdc in $CLOCK_TREE_MODES; do
    mode=${mode_sdc%%:*}
    sdc=${mode_sdc#*:}
    for corner in $CLOCK_TREE_CORNERS; do
        libs_variable=CLOCK_TREE_LIBS_$corner
        libs=${!libs_variable:-}
        test -n "$libs" || fail "no libraries are set for the $corner corner"
        log=$work/${mode}_${corner}.log
        CLOCK_TREE_DB=$layout CLOCK_TREE_SPEF=$spef CLOCK_TREE_MODE=$mode CLOCK_TREE_CORNER=$corner \
            CLOCK_TREE_SDC=$sdc CLOCK_TREE_LIBS=$libs CLOCK_TREE_WORK=$work \
            $LAYOUT_TOOL -no_init -threads "${CLOCK_TREE_THREADS:-4}" -exit scripts/check_clock_tree.tcl > "$log" 2>&1
        status=$?
        grep "^clock-tree:" "$log"
        sessions=$((sessions + 1))
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
            if ! grep -q "^clock-tree: $mode $corner: FAIL" "$log"; then
                echo "clock-tree: $mode $corner: the session stopped (exit $status), last lines of $log:"
                tail -n 8 "$log" | sed 's/^/    /'
            fi
        elif ! grep -q "^clock-tree: $mode $corner: PASS" "$log"; then
            failed=$((failed + 1))
            echo "clock-tree: $mode $corner: the session ended without its verdict, see $log"
        fi
    done
done

if [ $failed -ne 0 ]; then
    fail "$failed of $sessions modes and corners fail"
fi
echo "clock-tree: PASS, $sessions modes and corners"
