"""Lane placement and SRAM wires of a routed layout"""

import argparse
import math
import os
import sys
import time

import units

PIN_CLASSES = {"rd_out": "read", "wd_in": "write", "addr_in": "address", "ce_in": "address", "we_in": "address"}


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def single_input(layout, name):
    """A buffer or inverter that no name of the RTL places"""
    return units.unit_of_name(name) is None and len(layout.inputs_of[name]) == 1 and len(layout.outputs_of[name]) == 1


def reach_back(layout, net):
    """Routed wire from a logic cell through buffers and inverters to a pin on the net"""
    length = 0.0
    seen = set()
    while net not in seen:
        seen.add(net)
        length += layout.wire_length.get(net, 0.0)
        drivers = layout.drivers.get(net, [])
        if len(drivers) != 1 or not single_input(layout, drivers[0]):
            break
        net = next(iter(layout.inputs_of[drivers[0]]))
    return length


def reach_forward(layout, net, seen=None):
    """Longest routed wire from the driver of a net through buffers and inverters to a logic cell"""
    seen = set() if seen is None else seen
    if net in seen:
        return 0.0
    seen.add(net)
    longest = 0.0
    for load, _ in layout.loads.get(net, []):
        if single_input(layout, load):
            longest = max(longest, reach_forward(layout, next(iter(layout.outputs_of[load])), seen))
    return layout.wire_length.get(net, 0.0) + longest


def table(columns):
    widths = [max(len(row[index]) for row in columns) for index in range(len(columns[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(columns):
        text = [cell.ljust(width) if position == 0 else cell.rjust(width)
                for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measure the lanes' placement and the SRAM wires of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--output", required=True, help="rst tables to write")
    parser.add_argument("--target", default="make layout-table", help="the make target named in the tables")
    args = parser.parse_args()

    try:
        start = time.time()
        cells = units.read_liberty(args.libs.split())
        units.read_lef(args.lefs.split(), cells)
        print(f"layout-table: reading {args.def_file}", flush=True)
        layout = units.read_def(args.def_file, cells)
        owner, how = units.ownership(layout)
        print(f"layout-table: {len(layout.masters):,} instances and {len(layout.drivers):,} driven nets in "
              f"{time.time() - start:.1f} s, {how['physical']:,} of them fillers and taps, "
              f"{how['clock']:,} in the clock tree", flush=True)
        for name in layout.masters:
            if name not in layout.placements and owner[name] != units.PHYSICAL:
                raise units.UnitError(f"{args.def_file}: instance {name} is not placed")
        for name, place in layout.placements.items():
            if cells.get(place.master) is None or cells[place.master].width is None:
                raise units.UnitError(f"{args.def_file}: cell {place.master} of {name} has no size in the LEF files")
    except (OSError, ValueError, units.UnitError) as error:
        print(f"layout-table: FAIL: {error}")
        return 1

    # Gather each unit's cells and SRAMs
    members = {}
    srams = {}
    for name, key in owner.items():
        if key in (units.PHYSICAL, units.CLOCK_TREE):
            continue
        if cells[layout.masters[name]].macro:
            srams.setdefault(key, []).append(name)
        else:
            members.setdefault(key, []).append(name)
    lanes = sum(1 for key in members if key.startswith("lane_"))
    keys = [key for key in units.row_keys(lanes) if key in srams]
    if lanes not in (4, 8) or sum(len(srams[key]) for key in keys) != 23:
        print(f"layout-table: FAIL: {args.def_file}: {lanes} lanes and "
              f"{sum(len(names) for names in srams.values())} SRAMs, expected 4 or 8 lanes and 23 SRAMs")
        return 1

    # Place each unit against its SRAMs
    placement = [["Unit", "SRAM centre (um)", "Cell centre (um)", "Distance (um)", "East of SRAMs (um)",
                  "Spread x, y (um)", "Under own SRAMs"]]
    for key in keys:
        boxes = [layout.box(name, cells) for name in srams[key]]
        sram_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        sram_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        west = min(box[0] for box in boxes)
        east = max(box[2] for box in boxes)
        centres = [layout.centre(name, cells) for name in members[key]]
        cell_x = sum(x for x, _ in centres) / len(centres)
        cell_y = sum(y for _, y in centres) / len(centres)
        spread_x = math.sqrt(sum((x - cell_x) ** 2 for x, _ in centres) / len(centres))
        spread_y = math.sqrt(sum((y - cell_y) ** 2 for _, y in centres) / len(centres))
        under = sum(1 for x, _ in centres if west <= x <= east) / len(centres)
        offset = math.hypot(cell_x - sram_x, cell_y - sram_y)
        placement.append([units.title(key), f"{sram_x:.1f}, {sram_y:.1f}", f"{cell_x:.1f}, {cell_y:.1f}",
                          f"{offset:.1f}", f"{cell_x - sram_x:+.1f}", f"{spread_x:.1f}, {spread_y:.1f}",
                          f"{100 * under:.0f}%"])
        print(f"layout-table: {units.title(key)}: {len(centres):,} cells centred at {cell_x:.1f}, {cell_y:.1f} um, "
              f"{offset:.1f} um from its {len(boxes)} SRAMs at {sram_x:.1f}, {sram_y:.1f} um, spread {spread_x:.1f} "
              f"by {spread_y:.1f} um, {100 * under:.0f}% under its SRAMs between x {west:.1f} and {east:.1f} um")

    # Follow each SRAM pin to its logic
    wires = [["Unit", "Read data (um)", "Write data (um)", "Address and control (um)", "Mean (um)"]]
    longest = {}
    for key in keys:
        reach = {kind: [] for kind in ("read", "write", "address")}
        for name in srams[key]:
            for pin, net in layout.pin_nets.get(name, []):
                kind = PIN_CLASSES.get(pin.split("[")[0])
                if kind is None:
                    continue
                length = reach_forward(layout, net) if kind == "read" else reach_back(layout, net)
                reach[kind].append(length)
                if length > longest.get(kind, (0, ""))[0]:
                    longest[kind] = (length, f"{name} {pin}")
        if any(not lengths for lengths in reach.values()):
            print(f"layout-table: FAIL: the SRAMs of {units.title(key)} have no routed data or address nets")
            return 1
        every = [length for lengths in reach.values() for length in lengths]
        wires.append([units.title(key)] + [f"{max(reach[kind]):.1f}" for kind in ("read", "write", "address")]
                     + [f"{sum(every) / len(every):.1f}"])
    for kind, (length, pin) in sorted(longest.items()):
        print(f"layout-table: longest {kind} wire {length:.1f} um, at {pin}")

    text = [f".. Generated by {args.target} from {shown(args.def_file)}; do not edit.", ""]
    text += [".. Placement", ""] + table(placement) + ["", ".. Wires", ""] + table(wires)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"layout-table: wrote {args.output}")
    print("layout-table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
