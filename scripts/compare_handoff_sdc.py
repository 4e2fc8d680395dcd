#!/usr/bin/env python3
"""Timing of a level from its netlist and constraints views against the timing of its database"""
# Usage: compare_handoff_sdc.py LABEL DATABASE_FIGURES VIEWS_FIGURES
# Both files come from scripts/check_handoff_sdc.tcl. Clocks and periods must be equal, slack and total negative
# slack within 0.5 ps, and the counts of endpoints and violations equal.
import sys
from pathlib import Path

TOLERANCE_PS = 0.5


def read(path):
    figures = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            raise ValueError(f"line {number} of {path} follows the end line")
        words = line.split()
        if words == ["end"]:
            ended = True
            continue
        if words[0] == "clock" and len(words) == 4 and words[2] == "period":
            figures[f"clock {words[1]}"] = words[3]
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"cannot parse line {number} of {path}: {line}")
    if not ended:
        raise ValueError(f"{path} has no end line, so it may be cut short")
    return figures


def main():
    if len(sys.argv) != 4:
        print("usage: compare_handoff_sdc.py LABEL DATABASE_FIGURES VIEWS_FIGURES", file=sys.stderr)
        return 2
    label, database_path, views_path = sys.argv[1:]
    try:
        database, views = read(database_path), read(views_path)
    except (OSError, ValueError) as error:
        print(f"handoff: {label}: FAIL, {error}")
        return 1
    failures = []
    for key in sorted(set(database) | set(views)):
        ours, theirs = database.get(key), views.get(key)
        if ours is None or theirs is None:
            failures.append(f"{key} only in the {'views' if ours is None else 'database'}")
            continue
        try:
            ours_value, theirs_value = float(ours), float(theirs)
        except ValueError:
            if ours != theirs:
                failures.append(f"{key}: {ours} from the database, {theirs} from the views")
            continue
        exact = key.startswith("clock ") or key.endswith(("_violations", "endpoints"))
        if (ours_value != theirs_value) if exact else abs(ours_value - theirs_value) > TOLERANCE_PS:
            failures.append(f"{key}: {ours} from the database, {theirs} from the views")
    clocks = ", ".join(f"{key[6:]} {value}" for key, value in sorted(database.items()) if key.startswith("clock "))
    print(f"handoff: {label}: clocks {clocks}; setup {database.get('setup')} ps, hold {database.get('hold')} ps, "
          f"{database.get('endpoints')} endpoints from the database")
    for failure in failures:
        print(f"handoff: {label}: FAIL {failure}")
    if failures:
        print(f"handoff: {label}: FAIL, the netlist and constraints views time otherwise than the database")
        return 1
    print(f"handoff: {label}: PASS, the netlist and constraints views time as the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
