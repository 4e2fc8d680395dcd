#!/usr/bin/env python3
"""Sign-off and layout figures of the eight-lane derivative for its integration notes

Reads each level's sign-off report (report.json) and final DEF, and prints the figures that the integration notes
quote: the bench's lanes, latency, capture interval and iteration; clock arrivals by corner; slack; power by class;
IR drop and the sum of both levels; spare cells and revision ties. A figure that is missing fails the script.
Usage: dpd8_integration_figures.py --top-report R --tile-report R --top-def D --tile-def D
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class FigureError(Exception):
    pass


def say(text):
    print(f"dpd8-figures: {text}", flush=True)


def figures_of(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report or "verdict" not in report:
        raise FigureError(f"{path} has no figures or verdict")
    return report


def need(figures, key, path):
    if key not in figures:
        raise FigureError(f"{path} has no figure {key}")
    return figures[key]


def ps(value_ns):
    return f"{value_ns * 1000:.1f} ps"


def level_figures(label, path):
    report = figures_of(path)
    figures = report["figures"]
    say(f"{label}: {path}: verdict {report['verdict']}, release {report.get('release')}")
    for key in ("bench_lanes", "bench_iteration_cycles", "bench_capture_interval_cycles",
                "bench_residual_latency_cycles"):
        if key in figures:
            say(f"{label}: {key} {figures[key]:g}")
    clocks = sorted({match.group(1) for key in figures
                     for match in [re.match(r"clock_arrival_(.+)_func_SS_ns$", key)] if match})
    if not clocks:
        raise FigureError(f"{path} has no clock arrival")
    for clock in clocks:
        arrivals = [ps(need(figures, f"clock_arrival_{clock}_func_{corner}_ns", path)) for corner in ("SS", "TT", "FF")]
        say(f"{label}: clock {clock} mean arrival, functional mode, SS/TT/FF: {' / '.join(arrivals)}")
    for key in ("clock_skew_ns", "port_skew_ns", "clock_latency_ns"):
        say(f"{label}: {key[:-3]} {ps(need(figures, key, path))}")
    say(f"{label}: setup slack {ps(need(figures, 'setup_slack_ns', path))}, "
        f"hold slack {ps(need(figures, 'hold_slack_ns', path))}, period {ps(need(figures, 'period_ns', path))}")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise FigureError(f"{path} has no slack of {mode} at {corner}")
            say(f"{label}: {mode} {corner}: setup {ps(setup)}, hold {ps(hold)}")
    power = need(figures, "power_mw", path)
    parts = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
    say(f"{label}: workload power {power:.1f} mW: " + ", ".join(
        f"{part} {need(figures, f'{part}_power_mw', path):.1f} mW" for part in parts))
    say(f"{label}: IR drop {need(figures, 'ir_drop_pct', path):.2f}% ({need(figures, 'ir_drop_mv', path):.2f} mV)")
    for key in ("die_width_um", "die_height_um", "placed_cells", "registers", "utilisation_pct"):
        say(f"{label}: {key} {need(figures, key, path):g}")
    return figures


def def_cells(path):
    """Components of a DEF, name to (master, x, y)"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or not scale:
        raise FigureError(f"{path} has no COMPONENTS or UNITS")
    cells = {}
    for item in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2), re.M):
        cells[item.group(1)] = (item.group(2), int(item.group(3)) / int(scale.group(1)),
                                int(item.group(4)) / int(scale.group(1)))
    if len(cells) != int(match.group(1)):
        raise FigureError(f"{path}: COMPONENTS says {match.group(1)}, {len(cells)} read")
    return cells


def spares(label, path):
    cells = def_cells(path)
    groups = defaultdict(list)
    for name, (master, _, _) in cells.items():
        match = re.match(r"^spare_(\d+_\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)].append(master)
    masters = Counter(master for members in groups.values() for master in members)
    say(f"{label}: {len(groups)} spare groups, {sum(masters.values())} cells: "
        + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    ties = sorted((name, master, x, y) for name, (master, x, y) in cells.items() if ".u_metal_revision." in name)
    for name, master, x, y in ties:
        say(f"{label}: revision tie {name} {master} at x {x:.3f} y {y:.3f} um")
    return len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    args = parser.parse_args()
    try:
        top = level_figures("top", args.top_report)
        tile = level_figures("tile", args.tile_report)
        total = top["ir_drop_pct"] + tile["ir_drop_pct"]
        say(f"IR drop of both levels: {top['ir_drop_pct']:.2f}% + {tile['ir_drop_pct']:.2f}% = {total:.2f}% of 3%")
        spares("top", args.top_def)
        spares("tile", args.tile_def)
    except (OSError, ValueError, FigureError) as error:
        say(f"FAIL, {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
