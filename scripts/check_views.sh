#!/usr/bin/env bash
# Read-back check of the timing models
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: check_views.sh WORK REVISION LAYOUT VIEWS" >&2
    exit 2
fi
work=$1
revision=$2
layout=$3
views=$4

fail() {
    echo "views: FAIL, $*"
    exit 1
}

test -n "${LAYOUT_TOOL:-}" || fail "no layout tool is set"
test -n "${VIEWS_SDC:-}" || fail "no constraints are set"
test -n "${VIEWS_CORNERS:-}" || fail "no corners are set"
# The block's cell and the prefix of its view files: the four-lane block's unless set
cell=${VIEWS_CELL:-almach_dpd}
prefix=${VIEWS_PREFIX:-almach_dpd}
echo "views: $revision, layout $layout, models of $cell in $views"

# Run a session: label, log, settings
session() {
    local label=$1 log=$2
    shift 2
    env VIEWS_LABEL="$label" VIEWS_CELL="$cell" VIEWS_SDC="$VIEWS_SDC" VIEWS_PERIOD="${VIEWS_PERIOD:-}" \
        VIEWS_SCAN_EN_FREE="${VIEWS_SCAN_EN_FREE:-}" "$@" \
        "$LAYOUT_TOOL" -no_init -threads "${VIEWS_THREADS:-4}" -exit scripts/check_views.tcl > "$log" 2>&1
    local status=$?
    grep "^views:" "$log"
    if [ $status -ne 0 ] && ! grep -q "^views: $label: FAIL" "$log"; then
        echo "views: $label: the session stopped (exit $status), last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
    fi
    return $status
}

# Time the block and its model at each corner, each in a session of its own
failed=""
for corner in $VIEWS_CORNERS; do
    label="$revision $corner"
    folder=$work/$corner
    mkdir -p "$folder"
    libs_variable=VIEWS_LIBS_$corner
    liberty_variable=VIEWS_LIBERTY_$corner
    block_variable=VIEWS_BLOCK_$corner
    model_variable=VIEWS_MODEL_$corner
    spef_variable=VIEWS_SPEF_$corner
    liberty=${!liberty_variable:-$views/${prefix}_$corner.lib}
    spef=${!spef_variable:-$views/${prefix}_$corner.spef}
    block=${!block_variable:-}
    model=${!model_variable:-}
    start=$(date +%s)

    # Time the routed block, unless its figures are given
    if [ -z "$block" ]; then
        block=$folder/block.txt
        rm -f "$block"
        for file in "$layout" "$spef"; do
            test -f "$file" || fail "$file does not exist"
        done
        test -n "${!libs_variable:-}" || fail "no libraries are set for the $corner corner"
        if ! session "$label" "$folder/block.log" VIEWS_SESSION=block VIEWS_FIGURES="$block" \
                VIEWS_DB="$layout" VIEWS_SPEF="$spef" VIEWS_LIBS="${!libs_variable}"; then
            failed="$failed $corner"
            continue
        fi
    fi
    test -f "$block" || fail "$block does not exist"

    # Time the model under its wrapper, unless its figures are given
    if [ -z "$model" ]; then
        model=$folder/model.txt
        rm -f "$model"
        test -f "$liberty" || fail "$liberty does not exist"
        if ! session "$label" "$folder/model.log" VIEWS_SESSION=model VIEWS_FIGURES="$model" \
                VIEWS_BLOCK="$block" VIEWS_LIBERTY="$liberty"; then
            failed="$failed $corner"
            continue
        fi
    fi

    # Compare port by port
    python3 scripts/compare_views.py "$label" "$block" "$model" "$folder/ports.txt" || failed="$failed $corner"
    echo "views: $label: done in $(( $(date +%s) - start )) s, per-port table in $folder/ports.txt"
done

test -z "$failed" || fail "$revision fails at$failed"
echo "views: PASS, $revision at the corners $VIEWS_CORNERS"
