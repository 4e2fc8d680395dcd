#!/usr/bin/env python3
"""Clock-tree exception of the ECO's frozen table"""
# Usage: eco_exception.py TOUCHED CONFIG [--write]
# The clock-tree cells that the round resized or moved must be exactly the frozen table's except list, since the
# tree builder names its buffers afresh on every rebuild of the base. With --write the list is written into CONFIG.
import argparse
import re
import sys
from pathlib import Path

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|sram_clock_)")
CHANGES = ("threshold", "size", "added", "moved", "removed")
EXCEPT_LINE = re.compile(r'^except = \[(.*)\]$')


class Unreadable(Exception):
    pass


def tree_changes(path):
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        parts = line.split("\t")
        if len(parts) != 4 or parts[1] not in CHANGES:
            raise Unreadable(f"{path}:{number}: not a line 'instance, change, from, to'")
        if CLOCK_TREE.match(parts[0]):
            if parts[1] in ("added", "removed"):
                raise Unreadable(f"{path}:{number}: the round {parts[1]} the clock-tree cell {parts[0]}")
            names.append(parts[0])
    return sorted(set(names))


def frozen_except(lines, path):
    section = None
    found = []
    for number, line in enumerate(lines):
        if line.startswith("["):
            section = line.strip()
        if section == "[frozen]" and line.startswith("except"):
            match = EXCEPT_LINE.match(line)
            if not match:
                raise Unreadable(f"{path}:{number + 1}: not a one-line except list")
            names = re.findall(r'"([^"]*)"', match.group(1))
            found.append((number, names))
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} except lines in [frozen], expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("touched", type=Path)
    parser.add_argument("config", type=Path)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    try:
        wanted = tree_changes(args.touched)
        lines = args.config.read_text().splitlines()
        number, listed = frozen_except(lines, args.config)
    except (OSError, Unreadable) as error:
        print(f"eco-exception: FAIL, {error}")
        return 1
    print(f"eco-exception: the round changed {len(wanted)} clock-tree cells: {', '.join(wanted) or 'none'}")

    # Write the list
    if args.write:
        lines[number] = "except = [" + ", ".join(f'"{name}"' for name in wanted) + "]"
        args.config.write_text("\n".join(lines) + "\n")
        print(f"eco-exception: wrote the except list of {args.config}")
        return 0

    # Compare the list
    if sorted(listed) != wanted:
        print(f"eco-exception: FAIL, {args.config} excepts {', '.join(listed) or 'nothing'}; run make eco-record")
        return 1
    print("eco-exception: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
