"""Bench runs of the eight-lane derivative"""

import argparse
import ast
import json
import operator
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed

RUN_TIMEOUT = 900
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
LANES_SEEN = re.compile(r": out of reset, (\d+) lanes\s*$")
SUMMARY = re.compile(r": (\d+ captures, .*)$")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def test_of(plusargs):
    found = re.search(r"\+test=(\w+)", plusargs)
    return found.group(1) if found else "default"


def evaluate(node, figures):
    """Value of a goal's expression over the bench figures, None where one is missing"""
    if isinstance(node, ast.Expression):
        return evaluate(node.body, figures)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.Name):
        return figures.get(node.id)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        left, right = evaluate(node.left, figures), evaluate(node.right, figures)
        return None if left is None or right is None else OPERATORS[type(node.op)](left, right)
    raise ValueError(f"unreadable expression: {ast.dump(node)}")


def bench_goals(limits):
    """Goals of a limits file that bench figures alone decide, as (name, expression, names used, min, max)"""
    with open(limits, "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
    found = []
    for goal in goals:
        text = goal.get("value", goal["figure"])
        tree = ast.parse(text, mode="eval")
        names = {node.id for node in ast.walk(tree) if isinstance(node, ast.Name)}
        if names and all(name.startswith("bench_") for name in names):
            found.append((goal["figure"], text, tree, names, goal.get("min"), goal.get("max")))
    return found


def run_once(template, plusargs, log):
    """Exit status, output and seconds of one run"""
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(template.replace("{plusargs}", plusargs), shell=True, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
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
    if not lines or lines[-1].strip() != "BENCH PASS":
        reasons.append("last line is not BENCH PASS")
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
    parser = argparse.ArgumentParser(description="Run every bench run of a design description and judge its figures")
    parser.add_argument("--name", required=True, help="check name that starts every printed line")
    parser.add_argument("--design", required=True, help="design description with the bench runs")
    parser.add_argument("--limits", required=True, help="limits file whose goals on bench figures are judged")
    parser.add_argument("--lanes", type=int, required=True, help="lane count that ID must report")
    parser.add_argument("--work", required=True, help="folder for the run logs")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--test", action="append", default=[], help="run only this test, may be repeated")
    args = parser.parse_args()
    name = args.name

    template = os.environ.get("BENCH_SIMULATE", "")
    if "{plusargs}" not in template:
        print(f"{name}: FAIL, BENCH_SIMULATE gives no simulation command with {{plusargs}}")
        return 1
    with open(args.design) as handle:
        design = json.load(handle)
    goals = bench_goals(args.limits)
    if not goals:
        print(f"{name}: FAIL, {args.limits} has no goal on bench figures")
        return 1

    # Add the first clock's period to every run, as the sign-off does
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if not args.test or test_of(plusargs) in args.test]
    if not runs:
        print(f"{name}: FAIL, {args.design} has no bench run of {' '.join(args.test) or 'any test'}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    print(f"{name}: {len(runs)} runs of {args.design} at {period} ns, {args.jobs} side by side", flush=True)

    # Run and judge each set of plusargs
    start = time.time()
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {}
        for number, plusargs in enumerate(runs, 1):
            log = os.path.join(args.work, f"{number:02d}_{test_of(plusargs)}.log")
            print(f"{name}: run {number} of {len(runs)} started, {plusargs}, log in {log}", flush=True)
            pending[pool.submit(run_once, template, f"{plusargs} +period_ns={period}", log)] = number
        for future in as_completed(pending):
            number = pending[future]
            status, output, seconds = future.result()
            reasons, failed = judge_run(status, output, args.lanes)
            results[number] = (reasons, output)
            if reasons:
                print(f"{name}: run {number}, {runs[number - 1]}: FAIL, {', '.join(reasons)} ({seconds:.1f} s)")
                for line in failed[:3] or output.splitlines()[-5:]:
                    print(f"{name}:     {line}")
            else:
                summary = [match.group(1) for match in map(SUMMARY.search, output.splitlines()) if match]
                print(f"{name}: run {number}, {runs[number - 1]}: PASS, {summary[-1] if summary else 'no summary'} "
                      f"({seconds:.1f} s)", flush=True)

    # Judge the figures of each run against the goals
    misses = [runs[number - 1] for number in sorted(results) if results[number][0]]
    judged = set()
    for number in sorted(results):
        figures = {}
        for line in results[number][1].splitlines():
            match = FIGURE.match(line)
            if match:
                figures[f"bench_{match.group(1)}"] = int(match.group(2))
                print(f"{name}: FIGURE {match.group(1)} {match.group(2)} from {runs[number - 1]}")
        for figure, text, tree, names, low, high in goals:
            if not names <= figures.keys():
                continue
            value = evaluate(tree, figures)
            met = (low is None or value >= low) and (high is None or value <= high)
            bounds = ", ".join(bound for bound in (low is not None and f"min {low:g}", high is not None and
                                                   f"max {high:g}") if bound)
            shown = figure if text == figure else f"{figure} ({text})"
            print(f"{name}: goal {shown} = {value:g}, {bounds}: {'met' if met else 'MISSED'}")
            judged.add(figure)
            if not met:
                misses.append(figure)
    for figure, *_ in goals:
        if figure not in judged:
            print(f"{name}: goal {figure} was judged on no run, since no run printed its figures")
            misses.append(figure)

    seconds = time.time() - start
    if misses:
        print(f"{name}: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'} ({', '.join(misses)}) in {len(runs)} runs, {seconds:.0f} s")
        return 1
    print(f"{name}: PASS, {len(runs)} runs, {len(judged)} goals met, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
