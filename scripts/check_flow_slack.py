#!/usr/bin/env python3
"""Flow slack gate"""
# Usage: check_flow_slack.py [--key KEY] PENDING REPORT...
# Each REPORT is a stage report of the flow (lines 'name value'). Negative setup or
# hold slack fails unless PENDING lists the own key, 'flow-slack' unless --key names another.
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    args = sys.argv[1:]
    key = "flow-slack"
    if args[:1] == ["--key"]:
        if len(args) < 2:
            print("flow-slack: FAIL, --key needs a name")
            return 1
        key = args[1]
        args = args[2:]
    if len(args) < 2:
        print("flow-slack: FAIL, usage: check_flow_slack.py [--key KEY] PENDING REPORT...")
        return 1
    listed = key in pending_keys(Path(args[0]))
    misses = []
    for name in args[1:]:
        report = Path(name)
        if not report.is_file():
            print(f"flow-slack: FAIL, {report} is missing")
            return 1
        figures = {}
        for line in report.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
        for figure in ("setup_wns_ps", "hold_wns_ps"):
            try:
                value = float(figures[figure])
            except (KeyError, ValueError):
                print(f"flow-slack: FAIL, {report.name} has no readable {figure}")
                return 1
            print(f"flow-slack: {report.name} {figure} {value:+.1f}")
            if value < 0:
                misses.append(f"{report.name} {figure} {value:+.1f}")
    if misses and not listed:
        print(f"flow-slack: FAIL, {len(misses)} negative slacks not listed as {key} in {args[0]}")
        return 1
    if misses:
        print(f"flow-slack: PASS, {len(misses)} negative slacks listed as {key} in the pending list")
    else:
        print("flow-slack: PASS, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
