#!/usr/bin/env bash
# Eight-lane bench from the locked bench
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: dpd8_bench_source.sh LOCKED_BENCH OUTPUT" >&2
    exit 2
fi
locked=$1
output=$2
name=dpd8-bench-source

# Find each line to change exactly once
for line in '  parameter int LANES = 4' '  almach_dpd dut ('; do
    found=$(grep -cxF -- "$line" "$locked")
    if [ "$found" != 1 ]; then
        echo "$name: FAIL, $locked holds \"$line\" $found times, expected once"
        exit 1
    fi
done

# Set the lane count and the module under test
# Nothing else may change, because the derivative is verified by the locked bench.
mkdir -p "$(dirname "$output")"
sed -e 's/^  parameter int LANES = 4$/  parameter int LANES = 8/' \
    -e 's/^  almach_dpd dut ($/  almach_dpd8 dut (/' "$locked" > "$output.new"

# Count the changed lines
changed=$(diff "$locked" "$output.new" | grep -c '^[<>]')
if [ "$changed" != 4 ]; then
    echo "$name: FAIL, $changed lines of $output differ from $locked, expected 2 taken out and 2 put in"
    rm -f "$output.new"
    exit 1
fi
mv "$output.new" "$output"
echo "$name: PASS, $output written from $locked with 8 lanes and almach_dpd8"
