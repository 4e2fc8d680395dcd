#!/usr/bin/env bash
# Equivalence of a derivative level with its RTL
set -uo pipefail

[ $# -eq 1 ] && [[ $1 =~ ^(prepare|prove|selftest)$ ]] || { echo "usage: dpd8_equiv.sh prepare | prove | selftest" >&2; exit 2; }
command=$1
tools=$(dirname "$0")
name=${EQUIV_NAME:-dpd8-equiv}

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

# Settings from the make include
for setting in EQUIV_NAME EQUIV_WORK EQUIV_TOP EQUIV_FILES EQUIV_LIBS EQUIV_LAYOUT EQUIV_NETLIST_SYNTH EQUIV_CLOCKS \
               EQUIV_CONSTANTS EQUIV_THREADS EQUIV_BUDGET; do
    [ -n "${!setting:-}" ] || fail "$setting is not set"
done
for tool in gatesyn laypnr eqcheck; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# Work in real folders
# The prover refuses any path through a symbolic link, and the build folder is one.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
run=$work/run
libraries=($EQUIV_LIBS)
boxes=(${EQUIV_BOXES:-})
box_libraries=()
for library in ${EQUIV_BOX_LIBS:-}; do
    box_libraries+=("$(realpath -m "$library")")
done

# Write the job of a folder
write_job() {
    local folder=$1
    local clocks=$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')
    {
        echo "# Job of $name, written by tools/eqcheck/dpd8_equiv.sh from tools/eqcheck/dpd8_layout.yaml"
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$EQUIV_TOP'"
        echo "verilog_design2_top: '$EQUIV_TOP'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" "${box_libraries[@]}" | sed 's/, $//')]"
        echo "clock: [$clocks]"
        echo "constants: {$EQUIV_CONSTANTS}"
        [ ! -d "$run/in/hints" ] || echo "hints: ['$run/in/hints']"
        echo "threads: $EQUIV_THREADS"
        echo "budget_wall_s: $EQUIV_BUDGET"
        echo "report_json: 'out/report.json'"
        echo "log_file: 'out/eqcheck.log'"
        echo
        cat "$tools/dpd8_layout.yaml"
    } > "$folder/job.yaml"
}

# Write the job that holds the routed netlist to the placed one register by register
write_route_job() {
    local folder=$1
    local clocks=$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')
    {
        echo "# Job of $name, written by tools/eqcheck/dpd8_equiv.sh from tools/eqcheck/dpd8_route.yaml"
        echo "input_paths:"
        echo "  - ['in/placed.v']"
        echo "  - ['in/net.v']"
        echo "verilog_design1_top: '$EQUIV_TOP'"
        echo "verilog_design2_top: '$EQUIV_TOP'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" "${box_libraries[@]}" | sed 's/, $//')]"
        echo "clock: [$clocks]"
        echo "constants: {$EQUIV_CONSTANTS}"
        echo "threads: $EQUIV_THREADS"
        echo "budget_wall_s: $EQUIV_BUDGET"
        echo "report_json: 'out/report.json'"
        echo "log_file: 'out/eqcheck.log'"
        echo
        cat "$tools/dpd8_route.yaml"
    } > "$folder/job.yaml"
}

# Write the netlist of a layout: layout, netlist
write_netlist() {
    echo "$name: writing the netlist of $(basename "$1")"
    EQUIV_LAYOUT=$1 EQUIV_NETLIST=$2 EQUIV_BLOCKS="${boxes[*]}" \
        laypnr -no_init -exit "$tools/dpd8_netlist.tcl" > "$2.log" 2>&1 \
        || { tail -n 10 "$2.log" | sed 's/^/    /'; fail "the netlist of $1 could not be written"; }
    grep "^$name:" "$2.log"
    [ -s "$2" ] || fail "the netlist of $1 is empty"
}

# ==============================================================================
# Prepare the reference and the layout's netlist

prepare() {
    local start=$(date +%s)
    local layout=$EQUIV_LAYOUT
    [ -f "$layout" ] || fail "$layout does not exist"
    [ -f "$EQUIV_NETLIST_SYNTH" ] || fail "$EQUIV_NETLIST_SYNTH does not exist"
    [ "$layout" -nt "$EQUIV_NETLIST_SYNTH" ] || fail "$layout is older than its synthesized netlist $EQUIV_NETLIST_SYNTH"
    local placed=${EQUIV_PLACED:-}
    if [ -n "$placed" ]; then
        [ -f "$placed" ] || fail "$placed does not exist"
        [ "$placed" -nt "$EQUIV_NETLIST_SYNTH" ] || fail "$placed is older than its synthesized netlist $EQUIV_NETLIST_SYNTH"
        [ "$layout" -nt "$placed" ] || fail "$layout is older than $placed, which it should be built from"
        echo "$name: layout $layout, proved through $placed"
    else
        echo "$name: layout $layout"
    fi
    rm -rf "$run" "$work/selftest"
    mkdir -p "$run/in/rtl"

    # Copy the RTL of the working tree
    # The prover reads its inputs below its own folder, and the copy records what was proved.
    local sources=()
    for file in $EQUIV_FILES; do
        [ -f "$file" ] || fail "the RTL file $file does not exist"
        cp "$file" "$run/in/rtl/"
        sources+=("$run/in/rtl/$(basename "$file")")
    done
    (cd "$run/in/rtl" && sha256sum *) > "$run/rtl.sha256"
    echo "$name: ${#sources[@]} RTL files, top $EQUIV_TOP${boxes:+, ${boxes[*]} compared at its pins}"

    # Write the reference
    # The scan outputs are tied low in the RTL and come from the chains in the layout, so both sides leave them out.
    local options=()
    for library in "${libraries[@]}"; do
        [ -f "$library" ] || fail "the library $library does not exist"
        options+=(--lib "$library")
    done
    for library in "${box_libraries[@]}"; do
        [ -f "$library" ] || fail "the library $library does not exist"
        options+=(--lib "$library")
    done
    echo "$name: writing the reference of the RTL"
    gatesyn ref --top "$EQUIV_TOP" "${options[@]}" --remove-port scan_out --findings "$run/in/findings.txt" \
        -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
        || { tail -n 10 "$run/ref.log" | sed 's/^/    /'; fail "the reference could not be written"; }
    grep -q "^stop" "$run/in/findings.txt" && fail "the reference stopped, see $run/in/findings.txt"
    for box in "${boxes[@]}"; do
        grep -q "^ *$box " "$run/in/ref.v" || fail "the reference holds no instance of $box"
    done

    # Write the layout's netlists
    # Where a placed layout is named, the RTL is proved against it, and the routed layout against the placed one
    # register by register. The prover found no relation between the RTL and the registers of the top's routed layout,
    # whose clock tree copies clock gates, but it relates the two layouts by their registers' names at once.
    if [ -n "$placed" ]; then
        write_netlist "$placed" "$run/in/net.v"
        mkdir -p "$run/route/in"
        cp "$run/in/net.v" "$run/route/in/placed.v"
        write_netlist "$layout" "$run/route/in/net.v"
        write_route_job "$run/route"
    else
        write_netlist "$layout" "$run/in/net.v"
    fi

    # Synthesize again with hints
    # The same script and settings give the same netlist byte for byte, which ties the layout to this RTL and the hints
    # to the layout. Without hints the prover found no relation between the registers of the top's layout.
    if [ -n "${EQUIV_HINTS:-}" ]; then
        [ -n "${DESIGN_NAME:-}" ] && [ -n "${SYNTH_FILES:-}" ] || fail "the settings of the level's synthesis are not set"
        mkdir -p "$work/synth"
        echo "$name: synthesizing the RTL again with hints, log in $work/synth/synth.log"
        SYNTH_NETLIST=$work/synth/netlist.v SYNTH_REPORTS=$work/synth SYNTH_HINTS=$run/in/hints \
            gatesyn --run-record "$work/synth/synth.run.json" tools/synth.tcl > "$work/synth/synth.log" 2>&1 \
            || { tail -n 10 "$work/synth/synth.log" | sed 's/^/    /'; fail "the synthesis with hints failed"; }
        [ -f "$run/in/hints/hints.lec" ] || fail "synthesis wrote no hints in $run/in/hints"
        cmp -s "$work/synth/netlist.v" "$EQUIV_NETLIST_SYNTH" \
            || fail "the synthesis of the working tree's RTL differs from $EQUIV_NETLIST_SYNTH, so its hints do not fit the layout"
        echo "$name: synthesis gives $(basename "$EQUIV_NETLIST_SYNTH") byte for byte"
    fi

    write_job "$run"
    echo "$layout" > "$run/layout.txt"
    echo "${placed:-$layout}" > "$run/first.txt"
    echo "$name: prepared in $(( $(date +%s) - start )) s"
}

# ==============================================================================
# Prove a job folder

# Returns 0 on a full proof, 1 where a difference was proved, 2 where the budget ran out, and 3 on anything else.
prove_folder() {
    local folder=$1
    local label=$2
    rm -rf "$folder/out"
    mkdir -p "$folder/out"
    echo "$name: proving $label at $EQUIV_THREADS threads within $EQUIV_BUDGET s, log in $folder/eqcheck.log"
    local start=$(date +%s)
    (cd "$folder" && exec eqcheck --config job.yaml) > "$folder/eqcheck.log" 2>&1 &
    local pid=$!
    local ticks=0
    while kill -0 $pid 2> /dev/null; do
        sleep 1
        ticks=$((ticks + 1))
        if [ $((ticks % 60)) -eq 0 ] && kill -0 $pid 2> /dev/null; then
            echo "$name: still proving after $(( $(date +%s) - start )) s"
        fi
    done
    wait $pid
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local report=$folder/out/report.json
    if [ ! -s "$report" ]; then
        tail -n 5 "$folder/eqcheck.log" | sed 's/^/    /'
        echo "$name: the prover wrote no report after $seconds s (exit $status)"
        return 3
    fi

    # Accept a proof only with exit 0 and nothing dropped or let off unseen
    python3 - "$report" "$status" "$seconds" "$name" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
status, seconds, name = int(sys.argv[2]), sys.argv[3], sys.argv[4]
counted = report.get("counted", {})
print(f"{name}: {report.get('verdict')} after {seconds} s, exit {status}, "
      f"{counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} macro and block pins compared")
for difference in report.get("comparison", {}).get("differences", []):
    print(f"    differs at {difference.get('golden')} in frame {difference.get('frames')}")
if report.get("why"):
    print(f"    {report['why']}")
if status == 0:
    problems = []
    if report.get("verdict") != "EQUIVALENT":
        problems.append(f"the report says {report.get('verdict')}")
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
if status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
    sys.exit(1)
sys.exit(2 if status == 2 and report.get("verdict") == "INCONCLUSIVE" else 3)
EOF
}

# ==============================================================================
# Prove the layout

# Give the verdict of one step: status, what was proved, folder
judge() {
    case $1 in
        0) ;;
        1) fail "$2 differs, see $3/eqcheck.log" ;;
        2) fail "no proof for $2 within $EQUIV_BUDGET s, see $3/eqcheck.log" ;;
        *) fail "the prover gave no verdict for $2, see $3/eqcheck.log" ;;
    esac
}

prove() {
    [ -f "$run/job.yaml" ] || fail "nothing is prepared in $run"
    local layout=$(basename "$(cat "$run/layout.txt")")
    local first=$(basename "$(cat "$run/first.txt")")
    prove_folder "$run" "$first against the RTL"
    judge $? "$first against the RTL" "$run"
    if [ -d "$run/route" ]; then
        prove_folder "$run/route" "$layout against $first"
        judge $? "$layout against $first" "$run/route"
        echo "$name: PASS, $layout of $EQUIV_TOP is equivalent to $first and $first to the RTL"
    else
        echo "$name: PASS, $layout of $EQUIV_TOP is equivalent to its RTL"
    fi
}

# ==============================================================================
# Prove bad copies of the netlist and expect each to fail

selftest() {
    [ -f "$run/job.yaml" ] || fail "nothing is prepared in $run"
    [ -n "${EQUIV_CASES:-}" ] || fail "no cases are given"
    local passed=0
    local failed=0
    local source=$run
    [ -d "$run/route" ] && source=$run/route
    for recipe in $EQUIV_CASES; do
        local case_name=$(basename "$recipe" .recipe)
        local folder=$work/selftest/$case_name
        local status=3
        rm -rf "$folder"
        mkdir -p "$folder/in"
        echo "$name: $case_name, applying $recipe to a copy of the routed netlist"
        cp "$source"/in/*.v* "$folder/in/"
        if python3 scripts/mutate_netlist.py "$source/in/net.v" --recipe "$recipe" --output "$folder/in/net.v" \
                --liberty "${libraries[@]}" "${box_libraries[@]}"; then
            if [ -d "$run/route" ]; then
                write_route_job "$folder"
            else
                write_job "$folder"
            fi
            prove_folder "$folder" "$case_name"
            status=$?
        fi

        # Count a difference or a search without an answer as the check failing
        case $status in
            1 | 2)
                echo "$name: $case_name passed, the check fails on it (prover status $status)"
                passed=$((passed + 1)) ;;
            0)
                echo "$name: $case_name FAILED, the check passed the bad netlist"
                failed=$((failed + 1)) ;;
            *)
                echo "$name: $case_name FAILED, the check gave no verdict on the bad netlist"
                failed=$((failed + 1)) ;;
        esac
    done
    echo "$passed passed, $failed failed"
    [ $passed -gt 0 ] && [ $failed -eq 0 ] || fail "the check did not fail on every bad netlist"
    echo "$name: PASS, the check failed on every bad netlist"
}

case $command in
    prepare) prepare ;;
    prove) prove ;;
    selftest) selftest ;;
esac
