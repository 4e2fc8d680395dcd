#!/usr/bin/env python3
"""Tile abstract obstructions: M1 to M5 in full, M6 and M7 at the tile's own shapes.

The tile's signals end at M5, so the top routes over it on M6 and M7 between the tile's straps. The abstract that
the layout tool writes gives every shape of the tile as an obstruction; this keeps those of the upper layers and cuts
cell layers and M1 to M5 as one rectangle over the whole tile.
"""
import argparse
import re
import sys

FULL = ["LVTN", "LVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4", "M5"]
KEPT = {"M6", "M7", "V6"}


def reshape(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("abstract_obs: FAIL, no SIZE in the abstract")
    width, height = size.group(1), size.group(2)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        raise SystemExit("abstract_obs: FAIL, no OBS section in the abstract")
    kept = {}
    layer = None
    for line in obs.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
            continue
        if fields[0] != "RECT" or layer is None:
            raise SystemExit(f"abstract_obs: FAIL, unexpected line in OBS: {line.strip()}")
        if layer in KEPT:
            kept.setdefault(layer, []).append(line.strip())
    for layer in ("M6", "M7"):
        if not kept.get(layer):
            raise SystemExit(f"abstract_obs: FAIL, no {layer} shapes in the abstract")
    body = []
    for layer in FULL:
        body += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    for layer in sorted(kept):
        body.append(f"    LAYER {layer} ;")
        body += [f"     {rect}" for rect in kept[layer]]
    counts = ", ".join(f"{len(kept[layer])} on {layer}" for layer in sorted(kept))
    return text[:obs.start(1)] + "\n".join(body) + "\n" + text[obs.end(1):], counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.raw) as handle:
        text, counts = reshape(handle.read())
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"abstract_obs: M1 to M5 obstructed in full, kept {counts}")


if __name__ == "__main__":
    sys.exit(main())
