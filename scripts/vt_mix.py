"""Threshold voltage mix of a netlist"""

import argparse
import fnmatch
import re
import sys
import time

import netlist

FLAVOR = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def classify(counts, macro_patterns):
    """Split cell counts into logic cells by flavor, physical cells by flavor, macros and unknown cells"""
    logic = {name: 0 for name in FLAVOR_NAMES.values()}
    physical = {name: 0 for name in FLAVOR_NAMES.values()}
    macros = {}
    unknown = {}
    for cell, number in counts.items():
        found = FLAVOR.match(cell)
        if found:
            flavor = FLAVOR_NAMES[found.group("vt")]
            if found.group("base").startswith(PHYSICAL):
                physical[flavor] += number
            else:
                logic[flavor] += number
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macro_patterns):
            macros[cell] = number
        else:
            unknown[cell] = number
    return logic, physical, macros, unknown


def check(path, args):
    print(f"vt-mix: reading {path}", flush=True)
    start = time.time()
    if path.endswith(".def") or path.endswith(".def.gz"):
        counts = netlist.def_cell_counts(path)
    else:
        counts = netlist.cell_counts(netlist.parse_verilog(path, connections=False))
    print(f"vt-mix: {sum(counts.values()):,} instances of {len(counts)} cells read in {time.time() - start:.1f} s", flush=True)

    logic, physical, macros, unknown = classify(counts, args.macro)
    if unknown:
        listing = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items())[:10])
        print(f"vt-mix: FAIL: {path}: {len(unknown)} cells are neither kit cells nor macros: {listing}")
        return False
    total = sum(logic.values())
    if total == 0:
        print(f"vt-mix: FAIL: {path}: no standard cells")
        return False

    print(f"vt-mix: {'flavor':<8} {'cells':>9} {'share':>7} {'physical':>9}")
    for flavor in FLAVOR_NAMES.values():
        if logic[flavor] or physical[flavor]:
            print(f"vt-mix: {flavor:<8} {logic[flavor]:>9,} {100.0 * logic[flavor] / total:>6.1f}% {physical[flavor]:>9,}")
    print(f"vt-mix: {'all':<8} {total:>9,} {100.0:>6.1f}% {sum(physical.values()):>9,}")
    if macros:
        print(f"vt-mix: {sum(macros.values())} macros left out ({', '.join(f'{number} {cell}' for cell, number in sorted(macros.items()))})")
    else:
        print("vt-mix: no macros")
    print("vt-mix: taps, fill and decap cells are listed as physical and left out of the shares")

    share = 100.0 * logic["SLVT"] / total
    summary = f"{path}: SLVT {share:.1f}% of {total:,} standard cells"
    if share > args.fail_pct:
        print(f"vt-mix: FAIL: {summary}, over the limit of {args.fail_pct:g}%")
        return False
    if share > args.warn_pct:
        print(f"vt-mix: warning: {summary}, over the target of {args.warn_pct:g}%")
    else:
        print(f"vt-mix: {summary}, within the target of {args.warn_pct:g}%")
    return True


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of netlists and DEFs")
    parser.add_argument("inputs", nargs="+", help="Verilog netlists or DEF files, plain or gzipped")
    parser.add_argument("--fail-pct", type=float, default=32.0, help="largest SLVT share that passes")
    parser.add_argument("--warn-pct", type=float, default=20.0, help="SLVT share above which a warning is printed")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern of a macro (repeatable)")
    args = parser.parse_args()
    if not args.macro:
        args.macro = ["fakeram*"]

    passed = True
    for path in args.inputs:
        try:
            passed = check(path, args) and passed
        except (OSError, netlist.NetlistError) as error:
            print(f"vt-mix: FAIL: {error}")
            passed = False
    print(f"vt-mix: {'PASS' if passed else 'FAIL'} on {len(args.inputs)} inputs")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
