#!/usr/bin/env python3
"""Bad copy of a SPEF file with one net made slow"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="net whose resistance and ground capacitance grow")
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # Find the net by its name or its index in the name map
    names = {args.net}
    for line in lines:
        found = re.fullmatch(r"(\*\d+) (\S+)", line.strip())
        if found and found.group(2) == args.net:
            names.add(found.group(1))
    section = None
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            inside = len(words) == 3 and words[1] in names
            if inside:
                lines[number] = f"*D_NET {words[1]} {float(words[2]) * args.scale:g}"
            continue
        if not inside:
            continue
        if words[:1] == ["*END"]:
            inside = False
        elif words and words[0].startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) == 3:
            lines[number] = f"{words[0]} {words[1]} {float(words[2]) * args.scale:g}"
            changed += 1
        elif section == "*RES" and len(words) == 4:
            lines[number] = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * args.scale:g}"
            changed += 1
    if not changed:
        print(f"spoil-spef: FAIL, {args.spef} holds no parasitics of the net {args.net}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spoil-spef: wrote {args.output}, {changed} resistors and capacitors of {args.net} scaled by {args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
