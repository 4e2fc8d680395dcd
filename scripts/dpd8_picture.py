"""Labelled layout pictures of the eight-lane derivative"""

import argparse
import re
import sys
import time

import picture
import units
from unit_picture import COLOURS

WRAPPER = "u_dpd."

# Cells that the repair steps of the layout add, by the names they get
REPAIR = re.compile(r"(hold|rebuffer|load_slew|max_length|input|output)\d+$")
REPAIR_KINDS = {"hold": "hold", "input": "port", "output": "port"}

# Kinds of cell in the tile
KINDS = [
    ("register", "Registers", 0x08519c),
    ("logic", "Logic", 0x9ecae1),
    ("clock", "Clock tree", 0xd62728),
    ("hold", "Hold buffers", 0xfd8d3c),
    ("repair", "Repair buffers", 0x31a354),
    ("port", "Port buffers", 0x756bb1),
    ("spare", "Spare cells", 0x8c564b),
]

# Units of the top level, and the cells that serve one tile
TILE_CELLS = "tile_cells"
TOP_COLOURS = dict(COLOURS)
TOP_COLOURS[units.CLOCK_TREE] = 0x525252
TOP_COLOURS[TILE_CELLS] = 0x3182bd
TOP_TITLES = {units.TOP: "Top level and shared", TILE_CELLS: "Cells serving one tile"}

SRAM_COLOUR = 0x303030
TILE_COLOUR = 0x6b7b8c
SPINE_COLOUR = 0xc51b8a
PIN_COLOUR = 0xc51b8a


def clock_cells(layout, cells):
    """Buffers, inverters and clock gates whose loads are all clock pins or other such cells"""
    clocked = {load for loads in layout.loads.values() for load, kind in loads if kind == "clock"}
    candidates = [name for name, master in layout.masters.items()
                  if not cells[master].register and not cells[master].macro
                  and (len(layout.inputs_of[name]) == 1 or name in clocked)]
    found = set()
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in found:
                continue
            loads = [(load, kind) for net in layout.outputs_of[name] for load, kind in layout.loads.get(net, ())]
            if loads and all(kind == "clock" or load in found for load, kind in loads):
                found.add(name)
                changed = True
    return found


def cell_kind(name, cell, clock):
    if name.startswith("spare_"):
        return "spare"
    if name in clock:
        return "clock"
    if cell.register:
        return "register"
    found = REPAIR.match(name)
    if found:
        return REPAIR_KINDS.get(found.group(1), "repair")
    return "logic"


def physical(layout, name):
    return not layout.inputs_of[name] and not layout.outputs_of[name]


def sram_label(name):
    """Unit and SRAM of a macro of the top level, as two lines"""
    parts = name.split(".")
    if parts[-1] == "u_macro":
        parts = parts[:-1]
    unit = units.unit_of_name(name, WRAPPER)
    if unit is None:
        return ["SRAM", parts[-1]]
    return [units.title(unit), " ".join(word for word in parts[-1].split("_")[1:] if word != "store")]


class Frame:
    """Die of a level with margins around it, in microns, at a fixed picture width in pixels"""

    def __init__(self, die, width, left, right):
        self.die = die
        self.pixel = (die[2] - die[0]) / (width - left - right)
        self.left = die[0] - left * self.pixel
        self.right = die[2] + right * self.pixel

    def size(self, pixels):
        return pixels * self.pixel


def legend(canvas, frame, entries, text, top, design):
    """Legend, scale bar and the design's name and size below the die; return the lowest y"""
    height = frame.size(13)
    bottom = canvas.legend(entries, text, frame.left + frame.size(12), top, frame.right - frame.left - frame.size(12),
                           height, 4)
    bar_y = bottom - 2.6 * height
    canvas.scale_bar(text, text, frame.left + frame.size(12), bar_y, 10 if frame.die[2] < 150 else 50, height)
    die = frame.die
    canvas.text(text, f"{design}, {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um", frame.right - frame.size(12),
                bar_y + height / 6, height, "right")
    return bar_y - frame.size(10)


# ==============================================================================
# Tile

def draw_tile(layout, cells, args):
    clock = clock_cells(layout, cells)
    frame = Frame(layout.die, args.width, 14, 14)
    canvas = picture.Canvas("tile")
    layers = {key: canvas.layer(colour) for key, _, colour in KINDS}
    sram_layer = canvas.layer(picture.tint(SRAM_COLOUR, 0.12), frame=SRAM_COLOUR, width=2)
    die_layer = canvas.layer(SRAM_COLOUR, hollow=True)
    pin_layer = canvas.layer(PIN_COLOUR)
    backing = canvas.layer(picture.WHITE, frame=SRAM_COLOUR)
    text = canvas.layer(picture.TEXT_COLOUR)

    # Draw the cells by kind
    counts = {}
    srams = []
    logic = None
    for name, master in layout.masters.items():
        cell = cells[master]
        if physical(layout, name) and not cell.macro:
            continue
        if name not in layout.placements:
            raise units.UnitError(f"instance {name} is not placed")
        box = layout.box(name, cells)
        if cell.macro:
            srams.append((name, box))
            continue
        kind = cell_kind(name, cell, clock)
        counts[kind] = counts.get(kind, 0) + 1
        canvas.box(layers[kind], box)
        logic = box if logic is None else (min(logic[0], box[0]), min(logic[1], box[1]),
                                           max(logic[2], box[2]), max(logic[3], box[3]))
    if not srams or logic is None:
        raise units.UnitError(f"{args.def_file} has no placed cells or no SRAMs")

    # Label the SRAMs and the logic between them
    label = frame.size(18)
    for name, box in sorted(srams):
        canvas.box(sram_layer, box)
        parts = name.split(".")
        instance = parts[-2] if parts[-1] == "u_macro" and len(parts) > 1 else parts[-1]
        letter = instance.rsplit("_", 1)[-1] if "_" in instance else ""
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.text(text, f"SRAM {letter}".strip(), middle_x, middle_y + label, label, "centre")
        canvas.text(text, instance, middle_x, middle_y - label, label * 0.8, "centre")
    canvas.text(text, "Logic", (logic[0] + logic[2]) / 2, (logic[1] + logic[3]) / 2, frame.size(24), "centre",
                backing=backing)
    canvas.box(die_layer, layout.die)

    # Mark the pins on their edge
    if not layout.pins:
        raise units.UnitError(f"{args.def_file} has no placed signal pin")
    left, bottom, right, top = layout.die
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    tick = frame.size(8)
    half = frame.size(0.5)
    metals = set()
    for metal, x, y in layout.pins.values():
        metals.add(metal)
        side = min((y - bottom, "south"), (top - y, "north"), (x - left, "west"), (right - x, "east"))[1]
        sides[side] += 1
        ticks = {"south": (x - half, bottom - tick, x + half, bottom), "north": (x - half, top, x + half, top + tick),
                 "west": (left - tick, y - half, left, y + half), "east": (right, y - half, right + tick, y + half)}
        canvas.box(pin_layer, ticks[side])
    edge = max(sides, key=sides.get)
    pin_text = f"Pin edge, {sides[edge]} pins on {' and '.join(sorted(metals))}"
    if edge == "south":
        canvas.text(text, pin_text, (left + right) / 2, bottom - tick - frame.size(12), frame.size(14), "centre")
    else:
        canvas.text(text, pin_text, (left + right) / 2, top + tick + frame.size(12), frame.size(14), "centre")

    # Add the legend
    entries = [(title, layers[key]) for key, title, _ in KINDS if key in counts]
    entries += [("SRAM", sram_layer), ("Signal pins", pin_layer)]
    lowest = legend(canvas, frame, entries, text, bottom - tick - frame.size(28), layout.design)
    height = canvas.save(args.output, (frame.left, lowest, frame.right, top + tick + frame.size(30)), args.width)
    summary = ", ".join(f"{counts[key]} {title.lower()}" for key, title, _ in KINDS if key in counts)
    print(f"dpd8-picture: wrote {args.output}, {args.width} by {height} pixels, {frame.pixel:.3f} um a pixel, "
          f"{summary}, {len(srams)} SRAMs, {sides[edge]} pins on the {edge} edge")


# ==============================================================================
# Top level

def draw_top(layout, cells, args):
    owner, _ = units.ownership(layout, WRAPPER)
    frame = Frame(layout.die, args.width, 14, 70)
    canvas = picture.Canvas("top")
    keys = [key for key in units.row_keys(0) if key != units.TOP] + [units.TOP, units.CLOCK_TREE, TILE_CELLS]
    layers = {key: canvas.layer(TOP_COLOURS[key]) for key in keys}
    tile_layer = canvas.layer(picture.tint(TILE_COLOUR, 0.18), frame=TILE_COLOUR, width=2)
    sram_layer = canvas.layer(picture.tint(SRAM_COLOUR, 0.12), frame=SRAM_COLOUR, width=2)
    spine_layer = canvas.layer(SPINE_COLOUR, hollow=True, width=3)
    die_layer = canvas.layer(SRAM_COLOUR, hollow=True)
    backing = canvas.layer(picture.WHITE, frame=TILE_COLOUR)
    text = canvas.layer(picture.TEXT_COLOUR)

    # Draw the cells by unit
    counts = {}
    tiles = {}
    srams = []
    for name, key in owner.items():
        if key == units.PHYSICAL:
            continue
        if name not in layout.placements:
            raise units.UnitError(f"instance {name} is not placed")
        box = layout.box(name, cells)
        if cells[layout.masters[name]].macro:
            if key.startswith("lane_"):
                tiles[int(key[5:])] = box
            else:
                srams.append((name, box))
            continue
        if key.startswith("lane_"):
            key = TILE_CELLS
        counts[key] = counts.get(key, 0) + 1
        canvas.box(layers[key], box)
    if not tiles or not srams:
        raise units.UnitError(f"{args.def_file} has no placed tiles or no SRAMs")

    # Draw the tiles and the SRAMs, with their labels
    for lane, box in sorted(tiles.items()):
        canvas.box(tile_layer, box)
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.text(text, f"Lane {lane}", middle_x, middle_y + frame.size(12), frame.size(18), "centre",
                    backing=backing)
        canvas.text(text, f"g_lane[{lane}].u_lane", middle_x, middle_y - frame.size(14), frame.size(11), "centre")
    label = frame.size(11)
    for name, box in sorted(srams):
        canvas.box(sram_layer, box)
        lines = [line for line in sram_label(name) if line]
        vertical = box[3] - box[1] > box[2] - box[0]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for number, line in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2) * 1.5 * label
            if vertical:
                canvas.text(text, line, middle_x + offset, middle_y, label, "centre", vertical=True)
            else:
                canvas.text(text, line, middle_x, middle_y - offset, label, "centre")

    # Mark the spine between the two rows of macros
    left, bottom, right, top = layout.die
    middle = (bottom + top) / 2
    macros = list(tiles.values()) + [box for _, box in srams]
    south = max(box[3] for box in macros if (box[1] + box[3]) / 2 < middle)
    north = min(box[1] for box in macros if (box[1] + box[3]) / 2 >= middle)
    canvas.box(spine_layer, (left, south, right, north))
    canvas.text(text, "Spine", right + frame.size(8), (south + north) / 2 + frame.size(9), frame.size(14))
    canvas.text(text, f"{north - south:.1f} um", right + frame.size(8), (south + north) / 2 - frame.size(9),
                frame.size(12))
    canvas.box(die_layer, layout.die)

    # Add the legend
    entries = [(TOP_TITLES.get(key) or units.title(key), layers[key]) for key in keys if key in counts]
    entries += [("Lane tile", tile_layer), ("SRAM", sram_layer), ("Spine", spine_layer)]
    lowest = legend(canvas, frame, entries, text, bottom - frame.size(6), layout.design)
    height = canvas.save(args.output, (frame.left, lowest, frame.right, top + frame.size(14)), args.width)
    print(f"dpd8-picture: wrote {args.output}, {args.width} by {height} pixels, {frame.pixel:.3f} um a pixel, "
          f"{sum(counts.values())} cells in {len(counts)} units, {len(tiles)} tiles, {len(srams)} SRAMs, "
          f"spine {north - south:.1f} um from y {south:.1f} to {north:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level of the eight-lane derivative with labels")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    try:
        start = time.time()
        cells = units.read_liberty(args.libs.split())
        units.read_lef(args.lefs.split(), cells)
        print(f"dpd8-picture: reading {args.def_file}", flush=True)
        layout = units.read_def(args.def_file, cells)
        print(f"dpd8-picture: {len(layout.masters):,} instances read in {time.time() - start:.1f} s", flush=True)
        if args.level == "tile":
            draw_tile(layout, cells, args)
        else:
            draw_top(layout, cells, args)
    except (OSError, ValueError, units.UnitError) as error:
        print(f"dpd8-picture: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
