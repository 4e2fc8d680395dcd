"""Bench runs at one lane count"""

import argparse
import os
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
LANES_SEEN = re.compile(r": out of reset, (\d+) lanes\s*$")
SUMMARY = re.compile(r": (\d+ captures, .*)$")
RUN_TIMEOUT = 900


def plusargs(run):
    test, _, seed = run.partition(":")
    return f"+test={test}" + (f" +seed={seed}" if seed else "")


def bench_run(template, run, log):
    """Exit status, output and seconds of one run"""
    command = template.replace("{plusargs}", plusargs(run))
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log, errors="replace") as handle:
        output = handle.read()
    return status, output, time.time() - start


def judge_run(status, output, lanes):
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
    seen = [int(match.group(1)) for match in map(LANES_SEEN.search, lines) if match]
    if not seen:
        reasons.append("no lane count read from ID")
    elif seen[0] != lanes:
        reasons.append(f"the design came out of reset at {seen[0]} lanes")
    return reasons, failed


def main():
    parser = argparse.ArgumentParser(description="Run the testbench at one lane count and judge its figures")
    parser.add_argument("--lanes", type=int, required=True, help="lane count that the bench builds")
    parser.add_argument("--latency-limit", type=int, required=True, help="largest residual latency allowed")
    parser.add_argument("--work", required=True, help="folder for the run logs")
    parser.add_argument("runs", nargs="+", help="runs as TEST or TEST:SEED")
    args = parser.parse_args()
    name = f"bench-lanes{args.lanes}"

    template = os.environ.get("BENCH_SIMULATE", "")
    if "{plusargs}" not in template:
        print(f"{name}: FAIL, BENCH_SIMULATE gives no simulation command with {{plusargs}}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Run each test and keep its figures
    misses = []
    figures = {}
    start = time.time()
    for number, run in enumerate(args.runs, 1):
        log = os.path.join(args.work, run.replace(":", "_seed") + ".log")
        print(f"{name}: run {number} of {len(args.runs)}, {plusargs(run)}, log in {log}", flush=True)
        status, output, seconds = bench_run(template, run, log)
        reasons, failed = judge_run(status, output, args.lanes)
        for line in output.splitlines():
            match = FIGURE.match(line)
            if match:
                figures.setdefault(match.group(1), []).append((int(match.group(2)), run))
        if reasons:
            misses.append(run)
            print(f"{name}: {plusargs(run)}: FAILED, {', '.join(reasons)} ({seconds:.1f} s)")
            for line in failed[:3] or output.splitlines()[-5:]:
                print(f"{name}:     {line}")
        else:
            summary = [match.group(1) for match in map(SUMMARY.search, output.splitlines()) if match]
            print(f"{name}: {plusargs(run)}: passed, {summary[-1] if summary else 'no summary'} ({seconds:.1f} s)",
                  flush=True)

    # Judge the figures against the limits at this lane count
    limits = {
        "lanes": ("==", args.lanes),
        "residual_latency_cycles": ("<=", args.latency_limit),
        "capture_interval_cycles": ("==", 32 // args.lanes),
        "iteration_cycles": ("<=", 32768 // args.lanes + 200),
    }
    for figure, (relation, limit) in limits.items():
        if figure not in figures:
            misses.append(figure)
            print(f"{name}: FIGURE {figure} was printed by no run")
            continue
        for value, run in figures[figure]:
            met = value == limit if relation == "==" else value <= limit
            print(f"{name}: FIGURE {figure} {value} from {plusargs(run)}, limit {relation} {limit}: "
                  f"{'met' if met else 'MISSED'}")
            if not met:
                misses.append(figure)

    seconds = time.time() - start
    if misses:
        print(f"{name}: FAIL, {len(misses)} misses ({', '.join(misses)}) in {len(args.runs)} runs at "
              f"{args.lanes} lanes, {seconds:.0f} s")
        return 1
    print(f"{name}: PASS, {len(args.runs)} runs at {args.lanes} lanes, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
