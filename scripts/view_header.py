#!/usr/bin/env python3
"""First line of the hand-off views"""
# Usage: view_header.py TEXT FILE...
import sys
from pathlib import Path

COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", "")}


def main():
    if len(sys.argv) < 3:
        print("usage: view_header.py TEXT FILE...", file=sys.stderr)
        return 2
    text = sys.argv[1]
    for name in sys.argv[2:]:
        path = Path(name)
        if path.suffix not in COMMENTS:
            print(f"view_header: {path} is neither Liberty nor LEF")
            return 1
        opening, closing = COMMENTS[path.suffix]
        wanted = f"{opening}{text}{closing}"
        first, newline, rest = path.read_text().partition("\n")

        # Replace the writer's own line, and only that
        # Any other first line is part of the view, so the file is left alone and the rule stops.
        if first == wanted:
            continue
        if not first.startswith(f"{opening}generated-by:") or not newline:
            print(f"view_header: the first line of {path} is not the writer's: {first[:80]}")
            return 1
        path.write_text(wanted + "\n" + rest)
        print(f"view_header: {path}: {wanted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
