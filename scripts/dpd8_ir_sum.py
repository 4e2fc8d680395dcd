#!/usr/bin/env python3
"""Static IR drop of the two levels"""

import argparse
import json
import math
import sys


def read_drop(path):
    """Worst static drop of one sign-off report, in percent of the supply"""
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise ValueError(f"{path} holds no figure ir_drop_pct")
    drop = figures["ir_drop_pct"]
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool) or not math.isfinite(drop) or drop < 0:
        raise ValueError(f"{path} gives ir_drop_pct as {drop!r}, not a percentage")
    return report.get("name", "?"), report.get("verdict", "?"), float(drop)


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of each level against its share")
    parser.add_argument("--level", action="append", required=True, metavar="REPORT:SHARE",
                        help="sign-off report of a level and its share of the drop in percent (repeatable)")
    parser.add_argument("--total", type=float, required=True, help="limit of the sum in percent")
    args = parser.parse_args()

    failures = 0
    total = 0.0
    rows = []
    for level in args.level:
        path, _, share = level.rpartition(":")
        try:
            share = float(share)
            name, verdict, drop = read_drop(path)
        except (OSError, ValueError) as error:
            print(f"dpd8-ir-sum: FAIL, {error}")
            return 1
        total += drop
        verdict_text = "within" if drop <= share else "over"
        failures += drop > share
        rows.append((name, drop, share, verdict_text, verdict, path))

    # Print each level, then the sum
    print(f"dpd8-ir-sum: {'level':<20} {'drop %':>8} {'share %':>8}")
    for name, drop, share, verdict_text, verdict, path in rows:
        print(f"dpd8-ir-sum: {name:<20} {drop:8.3f} {share:8.3f}  {verdict_text} its share, sign-off {verdict}, {path}")
    print(f"dpd8-ir-sum: {'sum':<20} {total:8.3f} {args.total:8.3f}  {'within' if total <= args.total else 'over'} the limit")
    failures += total > args.total

    if failures:
        print(f"dpd8-ir-sum: FAIL, {'a drop is over its limit' if failures == 1 else f'{failures} drops are over their limits'}")
        return 1
    print(f"dpd8-ir-sum: PASS, {total:.3f}% in all, at most {args.total:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
