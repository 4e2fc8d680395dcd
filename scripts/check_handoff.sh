#!/usr/bin/env bash
# Hand-off views of one level against the database they came from
#   1. abstract, GDS, netlist and parasitics against the final DEF (scripts/check_handoff.py)
#   2. each corner's timing model against the routed database timed on the sign-off's parasitics of that corner,
#      port by port (scripts/check_views.sh)
#   3. the netlist and each mode's constraints views, timed on the hand-off parasitics, against the database under
#      the source constraints (scripts/check_handoff_sdc.tcl)
# Every part runs, and the check fails if any part fails or cannot run.
# Usage: check_handoff.sh WORK LABEL
# Settings: HANDOFF_CELL, HANDOFF_VIEWS, HANDOFF_DEF, HANDOFF_DB, HANDOFF_CELL_LEFS, HANDOFF_LIBS_ss/_tt/_ff,
# HANDOFF_SIGNOFF_PARASITICS (folder of the sign-off's SS/TT/FF.spef), HANDOFF_SDC_func, HANDOFF_SDC_shift,
# HANDOFF_SCAN_EN_FREE, HANDOFF_PARTS (default "views arcs sdc"), LAYOUT_TOOL, HANDOFF_PYTHON, HANDOFF_THREADS
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: check_handoff.sh WORK LABEL" >&2
    exit 2
fi
work=$1
label=$2
mkdir -p "$work"

fail() {
    echo "handoff: FAIL, $label: $*"
    exit 1
}
for variable in HANDOFF_CELL HANDOFF_VIEWS HANDOFF_DEF HANDOFF_DB LAYOUT_TOOL HANDOFF_SDC_func HANDOFF_SDC_shift \
                HANDOFF_SIGNOFF_PARASITICS HANDOFF_LIBS_ss HANDOFF_LIBS_tt HANDOFF_LIBS_ff; do
    test -n "${!variable:-}" || fail "$variable is not set"
done
cell=$HANDOFF_CELL
views=$HANDOFF_VIEWS
parts=${HANDOFF_PARTS:-views arcs sdc}
python=${HANDOFF_PYTHON:-python3}
threads=${HANDOFF_THREADS:-4}
failed=""
echo "handoff: $label: $cell in $views against $HANDOFF_DEF, parts: $parts"

# 1. Physical views and parasitics against the DEF
if [[ " $parts " == *" views "* ]]; then
    # shellcheck disable=SC2086
    "$python" scripts/check_handoff.py "$label" --def "$HANDOFF_DEF" --macro "$cell" --lef "$views/$cell.lef" \
        --gds "$views/$cell.gds" --netlist "$views/$cell.v" \
        --spef "$views/${cell}_ss.spef" "$views/${cell}_tt.spef" "$views/${cell}_ff.spef" \
        --cell-lefs ${HANDOFF_CELL_LEFS:-} > "$work/views.log" 2>&1
    status=$?
    grep -E "FAIL|PASS|database" "$work/views.log"
    [ $status -eq 0 ] || failed="$failed views"
fi

# 2. Timing models against the database on the sign-off's parasitics
if [[ " $parts " == *" arcs "* ]]; then
    for corner in ss tt ff; do
        spef=$HANDOFF_SIGNOFF_PARASITICS/${corner^^}.spef
        test -f "$spef" || { echo "handoff: $label: FAIL, no sign-off parasitics $spef (run the sign-off first)"; failed="$failed arcs"; break; }
        declare "VIEWS_SPEF_$corner=$spef"
        export "VIEWS_SPEF_$corner"
    done
    if [[ " $failed " != *" arcs "* ]]; then
        env LAYOUT_TOOL="$LAYOUT_TOOL" VIEWS_CORNERS="ss tt ff" VIEWS_SDC="$HANDOFF_SDC_func" VIEWS_CELL="$cell" \
            VIEWS_PREFIX="$cell" VIEWS_SCAN_EN_FREE="${HANDOFF_SCAN_EN_FREE:-}" VIEWS_THREADS="$threads" \
            VIEWS_LIBS_ss="$HANDOFF_LIBS_ss" VIEWS_LIBS_tt="$HANDOFF_LIBS_tt" VIEWS_LIBS_ff="$HANDOFF_LIBS_ff" \
            scripts/check_views.sh "$work/arcs" "$label" "$HANDOFF_DB" "$views" > "$work/arcs.log" 2>&1
        status=$?
        grep -E "^views: .*(PASS|FAIL|worst|compared)" "$work/arcs.log" | grep -v "FAIL [^,]* (setup|hold):" | sed 's/^views:/handoff: arcs:/'
        [ $status -eq 0 ] || failed="$failed arcs"
    fi
fi

# 3. Netlist and constraints views against the database, each mode at the slow corner
if [[ " $parts " == *" sdc "* ]]; then
    for mode in func shift; do
        sdc_variable=HANDOFF_SDC_$mode
        mode_failed=0
        for session in database views; do
            if [ $session = database ]; then
                sdc=${!sdc_variable}
            else
                sdc=$views/${cell}_$mode.sdc
            fi
            env HANDOFF_SESSION=$session HANDOFF_LABEL="$label $mode" HANDOFF_LIBS="$HANDOFF_LIBS_ss" \
                HANDOFF_DB="$HANDOFF_DB" HANDOFF_NETLIST="$views/$cell.v" HANDOFF_CELL="$cell" HANDOFF_SDC="$sdc" \
                HANDOFF_SPEF="$views/${cell}_ss.spef" HANDOFF_FIGURES="$work/sdc_${mode}_$session.txt" \
                "$LAYOUT_TOOL" -no_init -threads "$threads" -exit scripts/check_handoff_sdc.tcl \
                > "$work/sdc_${mode}_$session.log" 2>&1
            if [ $? -ne 0 ] || [ ! -f "$work/sdc_${mode}_$session.txt" ]; then
                echo "handoff: $label $mode: FAIL, the $session session stopped, last lines of $work/sdc_${mode}_$session.log:"
                tail -n 5 "$work/sdc_${mode}_$session.log" | sed 's/^/    /'
                mode_failed=1
            fi
        done
        if [ $mode_failed -eq 0 ]; then
            python3 scripts/compare_handoff_sdc.py "$label $mode" "$work/sdc_${mode}_database.txt" \
                "$work/sdc_${mode}_views.txt" || mode_failed=1
        fi
        [ $mode_failed -eq 0 ] || failed="$failed sdc-$mode"
    done
fi

test -z "$failed" || fail "at$failed"
echo "handoff: PASS, $label: $parts"
