#!/usr/bin/env bash
# Equivalence of the latest layout with the RTL
set -uo pipefail

usage() {
    echo "usage: equiv.sh prepare | prove | selftest" >&2
    exit 2
}
[ $# -eq 1 ] || usage
command=$1
tools=$(dirname "$0")

fail() {
    echo "equiv: FAIL, $*"
    exit 1
}

# Settings from the make include
for name in EQUIV_WORK EQUIV_RESULTS EQUIV_THREADS EQUIV_LIBS EQUIV_CASES EQUIV_SYNTH_RECORD SYNTH_LEFS SYNTH_DONT_USE \
            SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_MIN_BITS SYNTH_SDC SYNTH_EFFORT; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
for tool in gatesyn laypnr eqcheck; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# Work in real folders
# The prover refuses any path through a symbolic link, and the build folder is one.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
results=$(realpath -m "$EQUIV_RESULTS")
run=$work/run
libraries=($EQUIV_LIBS)

# Write a job: folder, reference folder
write_job() {
    local folder=$1
    local reference=$2
    {
        echo "# Job of the layout check, written by tools/eqcheck/equiv.sh from tools/eqcheck/layout.yaml"
        echo "input_paths:"
        echo "  - ['$reference/ref.v', '$reference/ref.v.boxes']"
        echo "  - ['in/net.v', '$reference/ref.v.boxes']"
        echo "verilog_design1_top: 'almach_dpd'"
        echo "verilog_design2_top: 'almach_dpd'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
        echo "hints: ['$reference/hints']"
        echo "threads: $EQUIV_THREADS"
        echo "report_json: 'out/report.json'"
        echo "log_file: 'out/eqcheck.log'"
        echo
        cat "$tools/layout.yaml"
    } > "$folder/job.yaml"
}

# Prove one job folder and give its verdict
# Returns 0 on a full proof, 1 where a difference was proved, 2 where the budget ran out, and 3 on anything else.
prove() {
    local folder=$1
    local name=$2
    local status
    rm -rf "$folder/out"
    mkdir -p "$folder/out"
    echo "$name: proving $folder/in/net.v, log in $folder/eqcheck.log"
    local start=$(date +%s)
    (cd "$folder" && exec eqcheck --config job.yaml) > "$folder/eqcheck.log" 2>&1 &
    local pid=$!
    local ticks=0
    while kill -0 $pid 2> /dev/null; do
        sleep 1
        ticks=$((ticks + 1))
        if [ $((ticks % 30)) -eq 0 ] && kill -0 $pid 2> /dev/null; then
            echo "$name: still proving after $(( $(date +%s) - start )) s"
        fi
    done
    wait $pid
    status=$?
    local seconds=$(( $(date +%s) - start ))
    local report=$folder/out/report.json
    if [ ! -s "$report" ]; then
        tail -n 5 "$folder/eqcheck.log" | sed 's/^/    /'
        echo "$name: no report after $seconds s (exit $status)"
        return 3
    fi
    python3 - "$report" "$status" "$seconds" "$name" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
status, seconds, name = int(sys.argv[2]), sys.argv[3], sys.argv[4]
counted = report.get("counted", {})
print(f"{name}: {report['verdict']} after {seconds} s, exit {status}, "
      f"{counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} macro pins compared")
for difference in report.get("comparison", {}).get("differences", []):
    print(f"    differs at {difference['golden']} in frame {difference.get('frames')}")
if report.get("why"):
    print(f"    {report['why']}")

# Accept a proof only where nothing was dropped or let off unseen
if status == 0:
    problems = []
    if report["verdict"] != "EQUIVALENT":
        problems.append(f"the report says {report['verdict']}")
    if any(counted.get("instances_dropped", [1])):
        problems.append(f"instances were dropped: {counted.get('instances_dropped')}")
    if counted.get("sinks_let_off"):
        problems.append(f"{counted['sinks_let_off']} sinks were let off")
    if any(counted.get("no_source_let_off", [True])):
        problems.append("nets without a source were let off")
    for problem in problems:
        print(f"    {problem}")
    for assumption in report.get("assumes", []):
        print(f"    assumes {assumption}")
    sys.exit(3 if problems else 0)
if status == 1 and report["verdict"] == "NOT-EQUIVALENT":
    sys.exit(1)
sys.exit(2 if status == 2 and report["verdict"] == "INCONCLUSIVE" else 3)
EOF
}

# ==============================================================================
# Prepare the reference, the hints and the layout's netlist

prepare() {
    local start=$(date +%s)
    local synthesized=$results/1_2_yosys.v
    [ -f "$synthesized" ] || fail "$synthesized does not exist, run make place"

    # Find the latest layout, unless EQUIV_LAYOUT names one
    # A stage older than the netlist or than an earlier stage is left over from an earlier run and is passed over.
    local layout=${EQUIV_LAYOUT:-}
    local newest=$synthesized
    [ -z "$layout" ] || [ -f "$layout" ] || fail "$layout does not exist"
    [ -n "$layout" ] || for stage in 3_place 4_cts 5_route 6_final; do
        local candidate=$results/$stage.odb
        [ -f "$candidate" ] || continue
        if [ "$candidate" -ot "$newest" ]; then
            echo "equiv: passing over $stage.odb, which is older than $(basename "$newest")"
            continue
        fi
        layout=$candidate
        newest=$candidate
    done
    [ -n "$layout" ] || fail "no layout in $results is newer than the synthesized netlist, run make place"
    echo "equiv: layout $layout"

    # Take the RTL and constraints of the commit
    # Edits in the working tree are left out, so the layout is held to what the commit holds.
    local commit=$(git rev-parse --short "${EQUIV_COMMIT:-HEAD}^{commit}") || fail "${EQUIV_COMMIT:-HEAD} is no commit"
    local files
    if git cat-file -e "$commit:design.json" 2> /dev/null; then
        files=$(git show "$commit:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
    else
        files=$(git show "$commit:rtl/files.f")
    fi
    [ -n "$files" ] || fail "commit $commit lists no RTL files"
    local constraints=$(git ls-tree --name-only "$commit" "$(dirname "$SYNTH_SDC")/")
    rm -rf "$work/source"
    local sources=()
    for file in $files $constraints; do
        mkdir -p "$work/source/$(dirname "$file")"
        git show "$commit:$file" > "$work/source/$file" || fail "$file is not in commit $commit"
    done
    for file in $files; do
        sources+=("$work/source/$file")
    done
    local edited=$(git diff --name-only "$commit" -- $files $constraints | wc -l)
    echo "equiv: RTL and constraints of commit $commit, ${#sources[@]} RTL files, $edited files differ in the working tree"

    # Take the RTL from a patched copy, where one is named
    # A metal revision changes the function of the commit's layout, so its reference and hints come from the patched
    # RTL, and its synthesis is held to the netlist that the flow made of that RTL.
    if [ -n "${EQUIV_REFERENCE_DIR:-}" ]; then
        sources=()
        for file in $files; do
            [ -f "$EQUIV_REFERENCE_DIR/$file" ] || fail "$EQUIV_REFERENCE_DIR/$file does not exist"
            sources+=("$EQUIV_REFERENCE_DIR/$file")
        done
        synthesized=${EQUIV_SYNTHESIZED:?EQUIV_SYNTHESIZED names no netlist of the patched RTL}
        [ -f "$synthesized" ] || fail "$synthesized does not exist"
        echo "equiv: the RTL is the patched copy in $EQUIV_REFERENCE_DIR, $(diff -rq "$work/source/rtl" "$EQUIV_REFERENCE_DIR/rtl" | wc -l) files differ from the commit"
    fi

    # Synthesize again with hints
    # The same script and settings give the same netlist byte for byte, which ties the layout to this RTL and the hints to the layout.
    rm -rf "$run"
    mkdir -p "$run/in" "$work/synth"
    echo "equiv: synthesizing the RTL again with hints, log in $work/synth/synth.log"
    DESIGN_NAME=almach_dpd SYNTH_FILES="${sources[*]}" SYNTH_LIBS="$EQUIV_LIBS" SYNTH_SDC=$work/source/$SYNTH_SDC \
    SYNTH_NETLIST=$work/synth/almach_dpd.v SYNTH_REPORTS=$work/synth SYNTH_HINTS=$run/in/hints NUM_CORES=$EQUIV_THREADS \
        gatesyn --run-record "$work/synth/synth.run.json" tools/synth.tcl > "$work/synth/synth.log" 2>&1 \
        || { tail -n 10 "$work/synth/synth.log" | sed 's/^/    /'; fail "synthesis of commit $commit failed"; }
    [ -f "$run/in/hints/hints.lec" ] || fail "synthesis wrote no hints in $run/in/hints"
    if ! cmp -s "$work/synth/almach_dpd.v" "$synthesized"; then
        local origin
        if [ -f "$EQUIV_SYNTH_RECORD" ] && origin=$(python3 "$tools/built_from.py" "$EQUIV_SYNTH_RECORD" $files); then
            echo "equiv: the flow synthesized the RTL of commit $origin, which make equiv EQUIV_COMMIT=$origin checks"
        fi
        [ -z "${EQUIV_REFERENCE_DIR:-}" ] || fail "the synthesis of the patched RTL differs from $synthesized"
        fail "the layout's netlist is not the synthesis of commit $commit, run make place to build it from this commit"
    fi
    echo "equiv: synthesis gives $(basename "$synthesized") byte for byte"

    # Write the reference
    # The scan outputs are tied low in the RTL and come from the chains in the layout, so both sides leave them out.
    echo "equiv: writing the reference of the RTL"
    local options=()
    for library in "${libraries[@]}"; do
        options+=(--lib "$library")
    done
    gatesyn ref --top almach_dpd "${options[@]}" --remove-port scan_out --findings "$run/in/findings.txt" \
        -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
        || { tail -n 10 "$run/ref.log" | sed 's/^/    /'; fail "the reference could not be written"; }
    grep -q "^stop" "$run/in/findings.txt" && fail "the reference stopped, see $run/in/findings.txt"

    # Write the layout's netlist
    echo "equiv: writing the netlist of $(basename "$layout")"
    EQUIV_LAYOUT=$layout EQUIV_NETLIST=$run/in/net.v laypnr -no_init -exit "$tools/write_netlist.tcl" \
        > "$run/write_netlist.log" 2>&1 || { tail -n 10 "$run/write_netlist.log" | sed 's/^/    /'; fail "the netlist could not be written"; }
    grep "^equiv:" "$run/write_netlist.log"
    [ -s "$run/in/net.v" ] || fail "the netlist of $layout is empty"

    write_job "$run" "$run/in"
    echo "$layout" > "$run/layout.txt"
    if [ -n "${EQUIV_REFERENCE_DIR:-}" ]; then
        echo "the RTL of commit $commit patched in $EQUIV_REFERENCE_DIR" > "$run/commit.txt"
    else
        echo "the RTL of commit $commit" > "$run/commit.txt"
    fi
    echo "equiv: prepared in $(( $(date +%s) - start )) s"
}

# ==============================================================================
# Commands

case $command in
    prepare)
        prepare
        ;;
    prove)
        [ -f "$run/job.yaml" ] || fail "nothing is prepared in $run"
        prove "$run" equiv
        status=$?
        layout=$(cat "$run/layout.txt")
        if [ $status -eq 0 ]; then
            echo "equiv: PASS, $(basename "$layout") is equivalent to $(cat "$run/commit.txt")"
            exit 0
        fi
        case $status in
            1) fail "$(basename "$layout") differs from the RTL, see $run/eqcheck.log" ;;
            2) fail "no proof for $(basename "$layout") within the budget, see $run/eqcheck.log" ;;
            *) fail "the prover gave no verdict for $(basename "$layout"), see $run/eqcheck.log" ;;
        esac
        ;;
    selftest)
        [ -f "$run/job.yaml" ] || fail "nothing is prepared in $run"
        passed=0
        failed=0
        for recipe in $EQUIV_CASES; do
            case_name=$(basename "$recipe" .recipe)
            folder=$work/selftest/$case_name
            rm -rf "$folder"
            mkdir -p "$folder/in"
            echo "equiv-selftest: $case_name, applying $recipe to a copy of the netlist"
            if python3 scripts/mutate_netlist.py "$run/in/net.v" --recipe "$recipe" --output "$folder/in/net.v" \
                    --liberty "${libraries[@]}"; then
                write_job "$folder" "$run/in"
                prove "$folder" equiv-selftest
                status=$?
            else
                status=3
            fi
            # Count a difference or a search without an answer as the check failing
            # A real fault can leave the prover without an answer within the budget, and the check fails on that too.
            if [ $status -eq 1 ]; then
                echo "equiv-selftest: $case_name passed, the check proved a difference"
                passed=$((passed + 1))
            elif [ $status -eq 2 ]; then
                echo "equiv-selftest: $case_name passed, the check found no proof and fails"
                passed=$((passed + 1))
            elif [ $status -eq 0 ]; then
                echo "equiv-selftest: $case_name FAILED, the check passed the bad netlist"
                failed=$((failed + 1))
            else
                echo "equiv-selftest: $case_name FAILED, the check gave no verdict on the bad netlist"
                failed=$((failed + 1))
            fi
        done
        echo "$passed passed, $failed failed"
        [ $passed -gt 0 ] && [ $failed -eq 0 ]
        ;;
    *)
        usage
        ;;
esac
