#!/usr/bin/env python3
# Frozen SRAMs and power grid of the ECO
import argparse
import fnmatch
import re
import sys

NAME = "frozen-grid"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def read_sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sections = {}
    for name in ("COMPONENTS", "SPECIALNETS", "VIAS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {name} section")
        sections[name] = (int(match.group(1)), match.group(2))
    return sections


# Split a DEF section into its statements, each from '-' to ';'
def statements(body, path, section):
    items = []
    for chunk in body.split(";"):
        chunk = " ".join(chunk.split())
        if not chunk:
            continue
        if not chunk.startswith("- "):
            fail(f"{path}: unparsed statement in {section}: {chunk[:80]}")
        items.append(chunk[2:])
    return items


# Place, orientation and status of every macro instance whose master matches the pattern
def macros(sections, path, pattern):
    count, body = sections["COMPONENTS"]
    items = statements(body, path, "COMPONENTS")
    if len(items) != count:
        fail(f"{path}: COMPONENTS says {count}, holds {len(items)}")
    found = {}
    for item in items:
        words = item.split()
        if len(words) < 2:
            fail(f"{path}: unparsed component: {item[:80]}")
        name, master = words[0], words[1]
        if not fnmatch.fnmatch(master, pattern):
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place:
            fail(f"{path}: macro {name} has no placement")
        found[name] = (master,) + place.groups()
    return found


# Special wiring of every supply net, one segment per ROUTED or NEW, in any order
def supply_wiring(sections, path):
    count, body = sections["SPECIALNETS"]
    items = statements(body, path, "SPECIALNETS")
    if len(items) != count:
        fail(f"{path}: SPECIALNETS says {count}, holds {len(items)}")
    nets = {}
    for item in items:
        name = item.split()[0]
        wiring = re.split(r"\+ ROUTED | NEW ", item)
        if len(wiring) < 2:
            fail(f"{path}: supply net {name} has no special wiring")
        segments = sorted(" ".join(segment.split("+ USE")[0].split()) for segment in wiring[1:])
        nets[name] = segments
    return nets


# Definitions of the vias that the supply wiring uses
def via_rules(sections, path, nets):
    count, body = sections["VIAS"]
    items = statements(body, path, "VIAS")
    definitions = {item.split()[0]: item for item in items}
    used = set()
    for segments in nets.values():
        for segment in segments:
            for word in segment.split():
                if word in definitions:
                    used.add(word)
    return {name: definitions[name] for name in used}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="final DEF of the base")
    parser.add_argument("final", help="final DEF of the ECO revision")
    parser.add_argument("--macros", default="fakeram_*", help="master pattern of the frozen macros")
    parser.add_argument("--count", type=int, required=True, help="number of frozen macros")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.start} and {args.final}")
    start = read_sections(args.start)
    final = read_sections(args.final)

    # Compare the SRAMs
    start_macros = macros(start, args.start, args.macros)
    final_macros = macros(final, args.final, args.macros)
    if len(start_macros) != args.count:
        fail(f"{args.start} holds {len(start_macros)} macros of {args.macros}, expected {args.count}")
    errors = []
    for name in sorted(set(start_macros) | set(final_macros)):
        before = start_macros.get(name)
        after = final_macros.get(name)
        if before != after:
            errors.append(f"macro {name}: {before} became {after}")
    print(f"{NAME}: {len(start_macros)} macros compared, {len(errors)} changed")

    # Compare the supply nets' special wiring
    start_nets = supply_wiring(start, args.start)
    final_nets = supply_wiring(final, args.final)
    if not start_nets:
        fail(f"{args.start} has no supply nets")
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, [])
        after = final_nets.get(name, [])
        if before == after:
            print(f"{NAME}: {name}, {len(before)} special wires unchanged")
            continue
        lost = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        errors.append(f"supply net {name}: {len(before)} special wires became {len(after)}, "
                      f"{len(lost)} lost (first {lost[:1]}), {len(added)} added (first {added[:1]})")

    # Compare the vias that the grid uses
    start_vias = via_rules(start, args.start, start_nets)
    final_vias = via_rules(final, args.final, final_nets)
    for name in sorted(set(start_vias) | set(final_vias)):
        if start_vias.get(name) != final_vias.get(name):
            errors.append(f"via {name} of the grid is defined differently")
    print(f"{NAME}: {len(start_vias)} via definitions of the grid compared")

    for error in errors:
        print(f"{NAME}: {error}")
    if errors:
        fail(f"{len(errors)} differences in the frozen macros and grid")
    print(f"{NAME}: PASS, macros, supply wiring and grid vias equal the base's")


if __name__ == "__main__":
    main()
