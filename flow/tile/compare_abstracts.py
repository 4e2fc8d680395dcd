#!/usr/bin/env python3
"""Outline and pins of two abstracts"""
import re
import sys
from pathlib import Path


def read_abstract(path):
    """Macro name, size and pins of a LEF abstract; obstructions are left out"""
    text = path.read_text()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path} has no MACRO or no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not pins:
        raise ValueError(f"{path} has no pins")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_abstracts.py EARLY.lef FINAL.lef")
        return 2
    early_path, final_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        early = read_abstract(early_path)
        final = read_abstract(final_path)
    except (OSError, ValueError) as error:
        print(f"compare_abstracts: FAIL, {error}")
        return 1

    # Compare the macro, its outline and every pin's direction and shapes
    faults = []
    if early[0] != final[0]:
        faults.append(f"macro {early[0]} against {final[0]}")
    if early[1] != final[1]:
        faults.append(f"size {early[1][0]} by {early[1][1]} against {final[1][0]} by {final[1][1]}")
    for name in sorted(set(early[2]) | set(final[2])):
        if name not in final[2]:
            faults.append(f"pin {name} missing from {final_path.name}")
        elif name not in early[2]:
            faults.append(f"pin {name} missing from {early_path.name}")
        elif early[2][name] != final[2][name]:
            faults.append(f"pin {name} differs: {early[2][name]} against {final[2][name]}")
    for fault in faults[:10]:
        print(f"compare_abstracts: {fault}")
    if faults:
        print(f"compare_abstracts: FAIL, {len(faults)} differences between {early_path} and {final_path}")
        return 1
    print(f"compare_abstracts: PASS, {len(early[2])} pins and the outline of {early[0]} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
