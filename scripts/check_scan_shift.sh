#!/usr/bin/env bash
# Scan shift check of a stitched layout
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: check_scan_shift.sh WORK LAYOUT_OR_NETLIST [CHAIN_LISTING]" >&2
    exit 2
fi
work=$1
source=$2
listing=${3:-}

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

mkdir -p "$work"
test -f "$source" || fail "$source does not exist"

# Write the netlist of a layout
case "$source" in
    *.odb | *.def)
        test -n "${LAYOUT_TOOL:-}" || fail "no layout tool is set to write the netlist of $source"
        netlist=$work/netlist.v
        NETLIST_LAYOUT=$source NETLIST_OUTPUT=$netlist $LAYOUT_TOOL -no_init -exit scripts/write_netlist.tcl \
            > "$work/write_netlist.log" 2>&1 || fail "the netlist of $source could not be written, see $work/write_netlist.log"
        grep "^scan-shift:" "$work/write_netlist.log"
        ;;
    *)
        netlist=$source
        ;;
esac

# Trace the chains and write the test bench
models=()
for model in ${SCAN_MODELS:-}; do
    test -f "$model" || fail "the model $model does not exist"
    models+=(--model "$model")
done
test ${#models[@]} -gt 0 || fail "no cell models are given"
python3 scripts/scan_chains.py check "$netlist" ${listing:+--listing "$listing"} \
    --testbench "$work/scan_shift_tb.sv" --model-netlist "$work/model_netlist.v" --file-list "$work/files.f" "${models[@]}" \
    || fail "the chains of $netlist are broken"

# Shift the patterns through
test -n "${SIMULATE:-}" || fail "no simulation command is set"
echo "scan-shift: simulating, log in $work/sim.log"
bash -c "$SIMULATE" > "$work/sim.log" 2>&1
status=$?
grep "^scan-shift:" "$work/sim.log" | grep -v "^scan-shift: cycle"
if [ $status -ne 0 ] || ! grep -q "^scan-shift: PASS" "$work/sim.log"; then
    grep -q "^scan-shift: FAIL" "$work/sim.log" || tail -n 10 "$work/sim.log" | sed 's/^/    /'
    fail "the shift simulation of $netlist failed (exit $status)"
fi
echo "scan-shift: PASS, every chain of $netlist shifts its full length"
