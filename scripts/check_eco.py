#!/usr/bin/env python3
"""Limits of the ECO rounds"""
# Usage: check_eco.py BASE_REPORT ECO_REPORT TOUCHED...
# The reports are stage reports of the flow (lines 'name value'), and each TOUCHED file is one round's list of
# touched instances (instance, change, from, to, parted by tabs). An instance that two rounds touch counts once.
import argparse
import sys
from pathlib import Path

MAX_TOUCHED_PCT = 5.0
MAX_AREA_GROWTH_PCT = 2.0
MAX_SLVT_PCT = 32.0
CHANGES = ("threshold", "size", "added", "moved", "removed", "spare", "pin", "revision")


class Unreadable(Exception):
    pass


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            raise Unreadable(f"{path.name}:{number}: not a 'name value' line")
        figures[parts[0]] = parts[1]
    return figures


def figure(figures, path, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        raise Unreadable(f"{path.name} has no readable {key}")


def read_touched(path):
    touched = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in CHANGES:
            raise Unreadable(f"{path.name}:{number}: not an 'instance change from to' line")
        touched[fields[0]] = fields[1]
    return touched


def main():
    parser = argparse.ArgumentParser(description="Hold the timing ECO to its limits")
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("touched", type=Path, nargs="+")
    args = parser.parse_args()

    try:
        for path in [args.base, args.eco, *args.touched]:
            if not path.is_file():
                raise Unreadable(f"{path} is missing")
        base = read_report(args.base)
        eco = read_report(args.eco)
        instances = figure(base, args.base, "instances") - figure(base, args.base, "fillers")
        base_area = figure(base, args.base, "cell_area_um2")
        eco_area = figure(eco, args.eco, "cell_area_um2")
        slvt_pct = figure(eco, args.eco, "slvt_pct")
        touched = {}
        for path in args.touched:
            round_touched = read_touched(path)
            print(f"eco: {path.name}: {len(round_touched)} instances touched", flush=True)
            touched.update(round_touched)
    except Unreadable as error:
        print(f"eco: FAIL, {error}")
        return 1
    if instances <= 0 or base_area <= 0:
        print("eco: FAIL, the base report gives no instances or no cell area")
        return 1

    # Compare with the limits
    touched_pct = 100.0 * len(touched) / instances
    growth_pct = 100.0 * (eco_area - base_area) / base_area
    rows = [
        ("touched instances", f"{len(touched)} of {instances:.0f}, {touched_pct:.2f}%", f"{MAX_TOUCHED_PCT:.0f}%",
         touched_pct <= MAX_TOUCHED_PCT),
        ("cell area growth", f"{base_area:.1f} to {eco_area:.1f} um2, {growth_pct:+.2f}%", f"{MAX_AREA_GROWTH_PCT:.0f}%",
         growth_pct <= MAX_AREA_GROWTH_PCT),
        ("SLVT cells", f"{slvt_pct:.1f}%", f"{MAX_SLVT_PCT:.0f}%", slvt_pct <= MAX_SLVT_PCT),
    ]
    for kind in CHANGES:
        count = sum(1 for change in touched.values() if change == kind)
        print(f"eco: {kind} {count}")
    failed = 0
    for name, value, limit, passed in rows:
        print(f"eco: {name} {value}, limit {limit}: {'pass' if passed else 'FAIL'}")
        failed += not passed
    if failed:
        print(f"eco: FAIL, {failed} limits missed")
        return 1
    print("eco: PASS, the ECO keeps its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
