#!/usr/bin/env bash
# Scan shift check of the derivative's flat netlist
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: dpd8_scan_shift.sh WORK TOP_NETLIST TILE_NETLIST" >&2
    exit 2
fi
work=$1
top=$2
tile=$3

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

mkdir -p "$work"
for netlist in "$top" "$tile"; do
    test -f "$netlist" || fail "$netlist does not exist"
done

# Flatten, trace the chains and write the test bench
models=()
for model in ${SCAN_MODELS:-}; do
    test -f "$model" || fail "the model $model does not exist"
    models+=(--model "$model")
done
test ${#models[@]} -gt 0 || fail "no cell models are given"
echo "scan-shift: top $top, tile $tile"
python3 scripts/dpd8_scan_chains.py check "$top" "$tile" --flat "$work/flat.v" --testbench "$work/scan_shift_tb.sv" \
    --model-netlist "$work/model_netlist.v" --file-list "$work/files.f" "${models[@]}" \
    || fail "the chains of the flat netlist are broken or unbalanced"

# Shift the patterns through
test -n "${SIMULATE:-}" || fail "no simulation command is set"
echo "scan-shift: simulating, log in $work/sim.log"
start=$(date +%s)
bash -c "$SIMULATE" > "$work/sim.log" 2>&1
status=$?
grep "^scan-shift:" "$work/sim.log" | grep -v "^scan-shift: cycle"
if [ $status -ne 0 ] || ! grep -q "^scan-shift: PASS" "$work/sim.log"; then
    grep -q "^scan-shift: FAIL" "$work/sim.log" || tail -n 10 "$work/sim.log" | sed 's/^/    /'
    fail "the shift simulation of the flat netlist failed (exit $status)"
fi
echo "scan-shift: PASS, all 8 chains of the flat netlist shift their full length ($(( $(date +%s) - start )) s of simulation)"
