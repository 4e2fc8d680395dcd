"""Output ports of the eight-lane derivative under a mutant"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed

RUN_TIMEOUT = 900
PAIR = "tests/dpd8_ports/dpd8_port_pair.sv"
DUT_LINE = "  almach_dpd8 dut ("
NETLIST_LINE = re.compile(r"^module almach_dpd8\(", re.M)
SUMMARY = re.compile(r"^port pair: (\d+) differences in (\d+) compared edges\s*$", re.M)
DIFFERENCE = re.compile(r"^port pair: \S+ differs at .*$", re.M)
NO_MUTANT = 150


def write_inputs(args):
    """Renamed netlist, bench copy and file list in the work folder"""
    for path in (args.netlist, args.bench, args.design, PAIR):
        if not os.path.isfile(path):
            raise SystemExit(f"{args.name}: FAIL, {path} does not exist")
    os.makedirs(args.work, exist_ok=True)

    # Rename the mutated netlist, so that it can stand beside the RTL
    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist, count = NETLIST_LINE.subn("module dpd8_mutant(", netlist)
    if count != 1:
        raise SystemExit(f"{args.name}: FAIL, {args.netlist} holds module almach_dpd8 {count} times, expected once")
    mutant = os.path.join(args.work, "mutant.v")
    with open(mutant, "w") as handle:
        handle.write(netlist)

    # Put the pair where the bench places the design
    with open(args.bench) as handle:
        lines = handle.read().split("\n")
    found = [number for number, line in enumerate(lines) if line == DUT_LINE]
    if len(found) != 1:
        raise SystemExit(f"{args.name}: FAIL, {args.bench} holds \"{DUT_LINE}\" {len(found)} times, expected once")
    lines[found[0]] = "  dpd8_port_pair dut ("
    bench = os.path.join(args.work, os.path.basename(args.bench))
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))

    # List the RTL, the cell models, the mutant, the pair and the bench
    with open(args.design) as handle:
        design = json.load(handle)
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
    packages = [name for name in design["bench"]["files"] if name.endswith("_pkg.sv")]
    files = design["files"] + models + [mutant, PAIR] + packages + [bench]
    listing = os.path.join(args.work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return design, listing


def run_one(template, listing, top, mutant, plusargs, period, log):
    """Differences, compared edges, bench verdict and first differences of one run"""
    command = template.replace("{files}", listing).replace("{top}", top).replace("{plusargs}",
                                                             f"+signoff_mutant={mutant} {plusargs} +period_ns={period}")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            pass
    with open(log, errors="replace") as handle:
        output = handle.read()
    summary = SUMMARY.search(output)
    passed = "\nBENCH PASS\n" in f"\n{output}" and "BENCH FAIL" not in output
    if not summary:
        return None, 0, passed, []
    return int(summary.group(1)), int(summary.group(2)), passed, DIFFERENCE.findall(output)[:3]


def main():
    parser = argparse.ArgumentParser(description="Compare every output port of the RTL and of one mutant per run")
    parser.add_argument("--name", default="dpd8-mutant-ports", help="check name that starts every printed line")
    parser.add_argument("--design", default="designs/almach_dpd8.json", help="design description with the bench runs")
    parser.add_argument("--netlist", required=True, help="the sign-off's mutated netlist, mutants/mutated.v")
    parser.add_argument("--bench", default="build/dpd8/bench/almach_dpd_tb.sv", help="bench that places almach_dpd8")
    parser.add_argument("--top", default="almach_dpd_tb", help="module name of the bench")
    parser.add_argument("--plusargs", action="append", default=[], help="a run's plusargs; default: the design's")
    parser.add_argument("--mutant", type=int, action="append", required=True, help="mutant number, may be repeated")
    parser.add_argument("--work", required=True, help="folder for the copies and the logs")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    args = parser.parse_args()
    name = args.name

    template = os.environ.get("PORTS_SIMULATE", "")
    if not all(word in template for word in ("{files}", "{top}", "{plusargs}")):
        print(f"{name}: FAIL, PORTS_SIMULATE gives no simulation command with {{files}}, {{top}} and {{plusargs}}")
        return 1
    design, listing = write_inputs(args)
    runs = args.plusargs or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    mutants = [NO_MUTANT] + [number for number in args.mutant if number != NO_MUTANT]
    print(f"{name}: {len(mutants)} mutants (no mutant first) x {len(runs)} runs, {args.jobs} side by side", flush=True)

    # Run every mutant in every run
    jobs = {}
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mutant in mutants:
            for number, plusargs in enumerate(runs, 1):
                log = os.path.join(args.work, f"m{mutant}_{number:02d}.log")
                jobs[pool.submit(run_one, template, listing, args.top, mutant, plusargs, period, log)] = mutant, number
        for job in as_completed(jobs):
            mutant, number = jobs[job]
            results[mutant, number] = job.result()
            print(f"{name}: mutant {mutant}, run {number} of {len(runs)} ended, "
                  f"{len(results)} of {len(jobs)} runs done", flush=True)

    # Report each mutant, and fail where the comparison itself did not hold
    broken = 0
    unmutated_differs = False
    for mutant in mutants:
        label = "no mutant" if mutant == NO_MUTANT else f"mutant {mutant}"
        changed = []
        for number, plusargs in enumerate(runs, 1):
            differences, edges, passed, first = results[mutant, number]
            if differences is None or not passed or edges == 0:
                broken += 1
                print(f"{name}: {label}, run {plusargs}: FAIL, no comparison or no BENCH PASS (see "
                      f"{os.path.join(args.work, f'm{mutant}_{number:02d}.log')})")
                continue
            if differences:
                changed.append(plusargs)
                print(f"{name}: {label}, run {plusargs}: {differences} port differences in {edges} edges")
                for line in first:
                    print(f"{name}:     {line}")
        if mutant == NO_MUTANT and changed:
            unmutated_differs = True
        verdict = f"ports differ in {len(changed)} of {len(runs)} runs" if changed else f"ports equal in all {len(runs)} runs"
        print(f"{name}: {label}: {verdict}", flush=True)

    if unmutated_differs:
        print(f"{name}: FAIL, the netlist with no mutant differs from the RTL, so no mutant is judged")
        return 1
    if broken:
        print(f"{name}: FAIL, {broken} runs gave no comparison")
        return 1
    print(f"{name}: done, {len(mutants)} mutants in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
