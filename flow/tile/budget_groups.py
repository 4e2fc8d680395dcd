#!/usr/bin/env python3
"""The tile's functional port budgets as Tcl groups for scripts/dpd8_port_needs.tcl: {name direction pct patterns}"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from budget_model import read_budgets  # noqa: E402


def main():
    if len(sys.argv) != 2:
        print("usage: budget_groups.py BUDGETS.toml", file=sys.stderr)
        return 2
    groups = []
    for names, input_share, output_share in read_budgets(Path(sys.argv[1])):
        for direction, share in (("in", input_share), ("out", output_share)):
            # A port tied at the top, with no budget outside, has nothing to measure
            if share is None or share == 0.0:
                continue
            groups.append(f"{{{','.join(names)} {direction} {share * 100:g} {{{' '.join(names)}}}}}")
    if not groups:
        print("budget_groups: FAIL, no budget to measure", file=sys.stderr)
        return 1
    print(" ".join(groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
