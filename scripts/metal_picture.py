"""Layout picture of the metal change"""

import argparse
import fnmatch
import sys
import time

import picture
import units

# Kinds of change in the list of touched instances
CHANGES = [
    ("spare", "Spare cells in use", 0xfd8d3c),
    ("pin", "Register with a new input", 0x756bb1),
    ("revision", "Revision ties", 0x3182bd),
]
NET_COLOUR = 0x00a651
CELL_COLOUR = 0xa0a0a0
SRAM_COLOUR = 0x303030

# Drawn width of a wire, the same on every layer so that thin M2 stays visible
WIRE_PIXELS = 3


def read_touched(path):
    """Instance and kind of change of each line of the list"""
    touched = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise units.UnitError(f"{path}: line without a change: {line.strip()}")
            touched[fields[0]] = fields[1]
    if not touched:
        raise units.UnitError(f"{path}: no touched instance")
    return touched


def overlaps(box, frame):
    return box[0] < frame[2] and box[2] > frame[0] and box[1] < frame[3] and box[3] > frame[1]


def main():
    parser = argparse.ArgumentParser(description="Draw the region of a metal change with its cells and new nets")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the metal layout")
    parser.add_argument("--touched", required=True, help="list of touched instances")
    parser.add_argument("--nets", required=True, help="name patterns of the new nets, separated by spaces")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    try:
        start = time.time()
        touched = read_touched(args.touched)
        patterns = args.nets.split()
        cells = units.read_liberty(args.libs.split())
        units.read_lef(args.lefs.split(), cells)
        print(f"metal-picture: reading {args.def_file}", flush=True)
        layout = units.read_def(args.def_file, cells,
                                lambda net: any(fnmatch.fnmatchcase(net, pattern) for pattern in patterns))
        print(f"metal-picture: {len(layout.masters):,} instances read in {time.time() - start:.1f} s", flush=True)
        missing = [name for name in touched if name not in layout.placements]
        if missing:
            raise units.UnitError(f"{args.def_file} has no placed instance {missing[0]}")
        unknown = sorted({change for change in touched.values()} - {key for key, _, _ in CHANGES})
        if unknown:
            raise units.UnitError(f"{args.touched}: unknown change {unknown[0]}")
        if not layout.wires:
            raise units.UnitError(f"{args.def_file} has no routed net named {args.nets}")
    except (OSError, ValueError, units.UnitError) as error:
        print(f"metal-picture: FAIL: {error}")
        return 1

    # Frame the touched instances with a margin of 5 um
    boxes = [layout.box(name, cells) for name in touched]
    frame = (min(box[0] for box in boxes) - 5, min(box[1] for box in boxes) - 5,
             max(box[2] for box in boxes) + 5, max(box[3] for box in boxes) + 5)
    pixel = (frame[2] - frame[0]) / args.width

    canvas = picture.Canvas("metal_change")
    cell_layer = canvas.layer(CELL_COLOUR, hollow=True)
    sram_layer = canvas.layer(picture.tint(SRAM_COLOUR, 0.12), frame=SRAM_COLOUR, width=2)
    net_layer = canvas.layer(NET_COLOUR)
    change_layers = {key: canvas.layer(colour, frame=0x202020) for key, _, colour in CHANGES}
    border = canvas.layer(SRAM_COLOUR, hollow=True, width=2)
    backing = canvas.layer(picture.WHITE, frame=SRAM_COLOUR)
    text = canvas.layer(picture.TEXT_COLOUR)

    # Draw the cells in the frame, the touched ones by change
    groups = {}
    counts = {}
    for name, place in layout.placements.items():
        box = layout.box(name, cells)
        if not overlaps(box, frame):
            continue
        if name in touched:
            counts[touched[name]] = counts.get(touched[name], 0) + 1
            canvas.box(change_layers[touched[name]], box)
        elif cells[place.master].macro:
            canvas.box(sram_layer, tuple(max(value, limit) if number < 2 else min(value, limit)
                                         for number, (value, limit) in enumerate(zip(box, frame))))
        elif layout.inputs_of[name] or layout.outputs_of[name]:
            canvas.box(cell_layer, box)
        if name.startswith("spare_"):
            group = name.rsplit("_", 1)[0]
            old = groups.get(group, box)
            groups[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    # Draw the new nets' wires
    half = WIRE_PIXELS * pixel / 2
    segments = 0
    for net, wires in layout.wires.items():
        for _, (x1, y1, x2, y2) in wires:
            canvas.box(net_layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            segments += 1
    canvas.box(border, frame)

    # Label the spare groups in use, the register and the revision ties
    height = 13 * pixel
    used = {name.rsplit("_", 1)[0] for name, change in touched.items() if change == "spare"}
    for group in sorted(used & set(groups)):
        box = groups[group]
        canvas.text(text, group, (box[0] + box[2]) / 2, box[3] + 1.2 * height, height, "centre", backing=backing)
    for change in sorted({change for change in touched.values()} - {"spare"}):
        names = sorted(name for name, kind in touched.items() if kind == change)
        boxes = [layout.box(name, cells) for name in names]
        leaves = [name.split(".")[-1].split("$")[0] for name in names]
        label = " and ".join(leaves) if change != "revision" else "Revision ties " + " and ".join(leaves)
        canvas.text(text, label, max(box[2] for box in boxes) + height,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2, height, backing=backing)

    # Add the legend below the frame, two entries a row
    entries = [(f"{title}, {counts[key]}", change_layers[key]) for key, title, _ in CHANGES if key in counts]
    entries += [(f"New nets {args.nets}, {len(layout.wires)}", net_layer), ("Other cells", cell_layer)]
    lowest = canvas.legend(entries, text, frame[0] + 8 * pixel, frame[1] - 4 * pixel, frame[2] - frame[0], height, 2)
    bar_y = lowest - 2.6 * height
    canvas.scale_bar(text, text, frame[0] + 8 * pixel, bar_y, 5, height)
    size = canvas.save(args.output, (frame[0], bar_y - 10 * pixel, frame[2], frame[3]), args.width)
    print(f"metal-picture: wrote {args.output}, {args.width} by {size} pixels, {pixel:.3f} um a pixel, "
          f"{len(touched)} touched instances, {len(layout.wires)} new nets in {segments} segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
