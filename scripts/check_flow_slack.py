#!/usr/bin/env python3
"""Flow slack gate"""
# Usage: check_flow_slack.py PENDING REPORT...
# Each REPORT is a stage report of the flow (lines 'name value'). Negative setup or
# hold slack fails unless PENDING lists the own key 'flow-slack'.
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
    if len(sys.argv) < 3:
        print("flow-slack: FAIL, usage: check_flow_slack.py PENDING REPORT...")
        return 1
    listed = "flow-slack" in pending_keys(Path(sys.argv[1]))
    misses = []
    for name in sys.argv[2:]:
        report = Path(name)
        if not report.is_file():
            print(f"flow-slack: FAIL, {report} is missing")
            return 1
        figures = {}
        for line in report.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
        for key in ("setup_wns_ps", "hold_wns_ps"):
            try:
                value = float(figures[key])
            except (KeyError, ValueError):
                print(f"flow-slack: FAIL, {report.name} has no readable {key}")
                return 1
            print(f"flow-slack: {report.name} {key} {value:+.1f}")
            if value < 0:
                misses.append(f"{report.name} {key} {value:+.1f}")
    if misses and not listed:
        print(f"flow-slack: FAIL, {len(misses)} negative slacks not listed in {sys.argv[1]}")
        return 1
    if misses:
        print(f"flow-slack: PASS, {len(misses)} negative slacks listed as pending")
    else:
        print("flow-slack: PASS, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
