#!/usr/bin/env bash
# Run groups of make steps side by side
# Usage: run_step_groups.sh GROUP=NAME:TARGET,NAME:TARGET ...
# Each group runs its steps in order with run_steps.sh, and the groups run at once. Every line of a group's output
# is prefixed with its name. The run passes when every step of every group passes.
set -uo pipefail
cd "$(dirname "$0")/.."

# Start each group
mkdir -p build/ci
pids=()
names=()
for group in "$@"; do
    name=${group%%=*}
    steps=${group#*=}
    names+=("$name")
    echo "== group $name: ${steps//,/ }"
    ( scripts/run_steps.sh ${steps//,/ } 2>&1 | tee build/ci/$name.log | sed -u "s/^/[$name] /" ) &
    pids+=($!)
done

# Wait for every group and add up its steps
passed=0
failed=0
for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    last=$(tail -n 1 build/ci/${names[$i]}.log)
    if [[ "$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
    else
        echo "== group ${names[$i]} ended without a count: $last"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
