"""Bench runs of a design description"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

RUN_TIMEOUT = 900
SUMMARY = re.compile(r": (\d+ captures, .*)$")


def test_of(plusargs):
    found = re.search(r"\+test=(\w+)", plusargs)
    return found.group(1) if found else "default"


def judge_run(status, output):
    """Reasons for which a run fails, none when it passes"""
    lines = output.splitlines()
    reasons = []
    if status is None:
        reasons.append(f"no end within {RUN_TIMEOUT} s")
    elif status != 0:
        reasons.append(f"exit {status}")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        reasons.append(f"{len(failed)} BENCH FAIL lines")
    return reasons, failed


def main():
    parser = argparse.ArgumentParser(description="Run the bench of a design description, each run once")
    parser.add_argument("--name", required=True, help="check name that starts every printed line")
    parser.add_argument("--design", required=True, help="design description whose bench plusargs are run")
    parser.add_argument("--work", required=True, help="folder for the run logs")
    parser.add_argument("--test", action="append", default=[], help="run only this test, may be repeated")
    args = parser.parse_args()
    name = args.name

    template = os.environ.get("BENCH_SIMULATE", "")
    if "{plusargs}" not in template:
        print(f"{name}: FAIL, BENCH_SIMULATE gives no simulation command with {{plusargs}}")
        return 1
    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if args.test:
        runs = [run for run in runs if test_of(run) in args.test]
    if not runs:
        print(f"{name}: FAIL, {args.design} has no bench run of {' '.join(args.test) or 'any test'}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Run each set of plusargs and judge its output
    misses = []
    start = time.time()
    for number, plusargs in enumerate(runs, 1):
        log = os.path.join(args.work, f"{number:02d}_{test_of(plusargs)}.log")
        print(f"{name}: run {number} of {len(runs)}, {plusargs}, log in {log}", flush=True)
        run_start = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(template.replace("{plusargs}", plusargs), shell=True, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                status = None
        with open(log, errors="replace") as handle:
            output = handle.read()
        seconds = time.time() - run_start
        reasons, failed = judge_run(status, output)
        if reasons:
            misses.append(plusargs)
            print(f"{name}: {plusargs}: FAILED, {', '.join(reasons)} ({seconds:.1f} s)")
            for line in failed[:3] or output.splitlines()[-5:]:
                print(f"{name}:     {line}")
        else:
            summary = [found.group(1) for found in map(SUMMARY.search, output.splitlines()) if found]
            print(f"{name}: {plusargs}: passed, {summary[-1] if summary else 'no summary'} ({seconds:.1f} s)",
                  flush=True)

    seconds = time.time() - start
    if misses:
        print(f"{name}: FAIL, {len(misses)} of {len(runs)} runs failed, {seconds:.0f} s")
        return 1
    print(f"{name}: PASS, {len(runs)} runs, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
