"""Layout picture by unit"""

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay

import units

# Colours by row, lanes first
LANE_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x17becf, 0xbcbd22, 0x8c564b, 0xe377c2]
COLOURS = {
    "capture": 0x9edae5,
    "basis": 0xc5b0d5,
    "broadcast": 0x9467bd,
    "reduce": 0x000000,
    "scalar": 0xf7b6d2,
    "vector_store": 0x98df8a,
    "weight_store": 0xffbb78,
    "sequencer": 0x7b4173,
    "apb_regs": 0x637939,
    "cdc": 0xad494a,
    units.TOP: 0xbdbdbd,
    units.CLOCK_TREE: 0xbdbdbd,
}
SRAM_COLOUR = 0x303030
TEXT_COLOUR = 0x202020


def colour(key):
    if key.startswith("lane_"):
        return LANE_COLOURS[int(key[5:]) % len(LANE_COLOURS)]
    return COLOURS[key]


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF in the colours of their units")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    try:
        start = time.time()
        cells = units.read_liberty(args.libs.split())
        units.read_lef(args.lefs.split(), cells)
        print(f"unit-picture: reading {args.def_file}", flush=True)
        layout = units.read_def(args.def_file, cells)
        owner, _ = units.ownership(layout)
        print(f"unit-picture: {len(layout.masters):,} instances read in {time.time() - start:.1f} s", flush=True)
    except (OSError, ValueError, units.UnitError) as error:
        print(f"unit-picture: FAIL: {error}")
        return 1

    # Give each pixel the unit with most cell area in it
    left, bottom, right, top = layout.die
    pixel = (right - left) / args.width
    columns = args.width
    rows = int((top - bottom) / pixel) + 1
    area = {}
    srams = []
    for name, key in owner.items():
        if key == units.PHYSICAL:
            continue
        if name not in layout.placements:
            print(f"unit-picture: FAIL: instance {name} is not placed")
            return 1
        box = layout.box(name, cells)
        if cells[layout.masters[name]].macro:
            srams.append(box)
            continue
        x = min(columns - 1, int(((box[0] + box[2]) / 2 - left) / pixel))
        y = min(rows - 1, int(((box[1] + box[3]) / 2 - bottom) / pixel))
        share = area.setdefault((x, y), {})
        share[key] = share.get(key, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    if not srams or not area:
        print(f"unit-picture: FAIL: {args.def_file} has no placed cells or no SRAMs")
        return 1

    # Draw the pixels, the SRAMs and the die in a layout of their own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    cellview = view.cellview(index)
    drawing = cellview.layout()
    drawing.dbu = 0.001
    root = drawing.create_cell("almach_dpd")
    cellview.cell = root
    scale = 1 / drawing.dbu

    def layer(number, fill, hollow=False):
        info = drawing.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = fill
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
        return info

    keys = [key for key in units.row_keys(8) + [units.CLOCK_TREE]
            if any(key in share for share in area.values())]
    layers = {key: layer(10 + number, colour(key)) for number, key in enumerate(keys)}
    regions = {key: db.Region() for key in keys}
    for (x, y), share in area.items():
        key = max(share, key=share.get)
        regions[key].insert(db.Box(int((left + x * pixel) * scale), int((bottom + y * pixel) * scale),
                                   int((left + (x + 1) * pixel) * scale), int((bottom + (y + 1) * pixel) * scale)))
    for key, region in regions.items():
        root.shapes(layers[key]).insert(region.merged())
    frame = layer(2, SRAM_COLOUR, hollow=True)
    for box in srams:
        root.shapes(frame).insert(db.Box(*(int(value * scale) for value in box)))
    root.shapes(frame).insert(db.Box(*(int(value * scale) for value in layout.die)))

    # Add the legend below the die, four entries a row
    text = layer(3, TEXT_COLOUR)
    generator = db.TextGenerator.default_generator()
    height = 9 * pixel
    entries = [(units.title(key), layers[key]) for key in keys if key not in (units.TOP, units.CLOCK_TREE)]
    shared = [key for key in (units.TOP, units.CLOCK_TREE) if key in layers]
    if shared:
        entries.append((" and ".join(units.title(key) for key in shared).capitalize(), layers[shared[0]]))
    entries.append(("SRAM", frame))
    column_width = (right - left) / 4
    for number, (label, info) in enumerate(entries):
        x = left + (number % 4) * column_width
        y = bottom - (number // 4 + 1) * 2.2 * height - height
        root.shapes(info).insert(db.Box(int(x * scale), int(y * scale), int((x + height) * scale),
                                        int((y + height) * scale)))
        words = generator.text(label, drawing.dbu, height / generator.dheight())
        root.shapes(text).insert(words.moved(int((x + 1.6 * height) * scale), int(y * scale)))
    legend_rows = (len(entries) + 3) // 4

    # Add a scale bar of 50 um
    bar_y = bottom - (legend_rows + 1) * 2.2 * height - height
    root.shapes(text).insert(db.Box(int(left * scale), int(bar_y * scale), int((left + 50) * scale),
                                    int((bar_y + height / 3) * scale)))
    label = generator.text("50 UM", drawing.dbu, height / generator.dheight())
    root.shapes(text).insert(label.moved(int((left + 55) * scale), int(bar_y * scale)))

    # Save the picture at one pixel to a grid step
    margin = 4 * pixel
    target = db.DBox(left - margin, bar_y - margin, right + margin, top + margin)
    view.max_hier()
    view.zoom_box(target)
    height_pixels = int(round(target.height() / target.width() * args.width))
    view.save_image_with_options(args.output, args.width, height_pixels, 0, 1, 0, target, False)
    print(f"unit-picture: wrote {args.output}, {args.width} by {height_pixels} pixels, {pixel:.3f} um a pixel, "
          f"{len(keys)} units and {len(srams)} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
