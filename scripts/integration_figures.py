"""Pin, supply and scan figures for integration"""

import argparse
import re
import sys
from collections import defaultdict

import netlist
import scan_chains

EDGE_TOLERANCE = 0.001


class FigureError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def say(label, text):
    print(f"integration-figures: {label}: {text}", flush=True)


def read_lef(path):
    """Outline, pins with their layers and rectangles, and the layers of the obstructions"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise FigureError(f"{path}:{number}: unparsed rectangle: {line.strip()}")
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obs:
                obstructions[layer].append(rect)
            else:
                raise FigureError(f"{path}:{number}: a rectangle outside any pin or obstruction")
    if size is None:
        raise FigureError(f"{path}: no SIZE")
    if not pins:
        raise FigureError(f"{path}: no pins")
    return size, pins, obstructions


def read_def_pins(path):
    """Die, and each pin's layer and rectangle in microns"""
    die = None
    units = None
    pins = {}
    with open(path) as handle:
        in_pins = False
        entry = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, rects = parse_def_pin(" ".join(entry), path)
                    pins[name] = rects
                    entry = []
    if units is None or die is None:
        raise FigureError(f"{path}: no units or die area")
    if not pins:
        raise FigureError(f"{path}: no PINS section")
    scale = 1.0 / units
    die = [value * scale for value in die]
    pins = {name: [(layer, tuple(value * scale for value in rect)) for layer, rect in rects] for name, rects in pins.items()}
    return die, pins


def parse_def_pin(text, path):
    name = re.match(r"\s*-\s+(\S+)", text)
    place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not name or not place:
        raise FigureError(f"{path}: unparsed pin: {text.strip()[:80]}")
    if place.group(3) != "N":
        raise FigureError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, and only N is read")
    x, y = int(place.group(1)), int(place.group(2))
    rects = []
    for found in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        layer = found.group(1)
        lx, ly, ux, uy = (int(value) for value in found.group(2, 3, 4, 5))
        rects.append((layer, (x + lx, y + ly, x + ux, y + uy)))
    if not rects:
        raise FigureError(f"{path}: pin {name.group(1)} has no shape")
    return name.group(1), rects


def edge_of(rect, width, height):
    lx, ly, ux, uy = rect
    if lx <= EDGE_TOLERANCE:
        return "west"
    if ux >= width - EDGE_TOLERANCE:
        return "east"
    if ly <= EDGE_TOLERANCE:
        return "south"
    if uy >= height - EDGE_TOLERANCE:
        return "north"
    return None


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def along(edge, rect):
    """Position of a pin's centre along its edge"""
    lx, ly, ux, uy = rect
    if edge in ("west", "east"):
        return (ly + uy) / 2
    return (lx + ux) / 2


def report_pins(label, size, pins, def_die, def_pins):
    width, height = size
    faults = []
    if abs(def_die[2] - def_die[0] - width) > EDGE_TOLERANCE or abs(def_die[3] - def_die[1] - height) > EDGE_TOLERANCE:
        faults.append(f"the abstract is {width} x {height} um, the DEF's die {def_die}")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(def_pins))
    extra = sorted(name for name in set(def_pins) - set(pins))
    if missing:
        faults.append(f"{len(missing)} pins of the abstract are not in the DEF, such as {', '.join(missing[:3])}")
    if extra:
        faults.append(f"{len(extra)} pins of the DEF are not in the abstract, such as {', '.join(extra[:3])}")

    # Place each signal pin on its edge and layer
    buses = defaultdict(list)
    edges = defaultdict(list)
    for name, pin in sorted(signal.items()):
        if len(pin["rects"]) != 1:
            faults.append(f"pin {name} has {len(pin['rects'])} shapes, not one")
            continue
        layer, rect = pin["rects"][0]
        edge = edge_of(rect, width, height)
        if edge is None:
            faults.append(f"pin {name} at {rect} lies on no edge")
            continue
        if name in def_pins:
            def_layer, def_rect = def_pins[name][0]
            if def_layer != layer or max(abs(a - b) for a, b in zip(rect, def_rect)) > EDGE_TOLERANCE:
                faults.append(f"pin {name} is {layer} {rect} in the abstract and {def_layer} {def_rect} in the DEF")
        bus, bit = bus_of(name)
        position = along(edge, rect)
        buses[(bus, edge, layer, pin["direction"])].append((bit, position))
        edges[(edge, layer)].append(position)

    # Count the pins by edge and layer
    for (edge, layer), positions in sorted(edges.items()):
        axis = "y" if edge in ("west", "east") else "x"
        say(label, f"pins {edge} {layer}: {len(positions)}, {axis} {min(positions):.3f} to {max(positions):.3f} um")
    for (bus, edge, layer, direction), bits in sorted(buses.items(), key=lambda item: (item[0][1], min(p for _, p in item[1]))):
        positions = [position for _, position in bits]
        indices = [bit for bit, _ in bits if bit is not None]
        name = f"{bus}[{max(indices)}:{min(indices)}]" if indices else bus
        axis = "y" if edge in ("west", "east") else "x"
        say(label, f"pin {name} {direction.lower()} {edge} {layer}, {axis} {min(positions):.3f} to {max(positions):.3f} um")
    say(label, f"pins: {len(signal)} signal pins, the abstract and the DEF agree" if not faults else
        f"pins: {count(len(faults), 'fault')}")
    return faults


def report_supplies(label, size, pins, obstructions):
    width, height = size
    faults = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["rects"]:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            vertical = [rect for rect in rects if rect[3] - rect[1] > rect[2] - rect[0]]
            direction = "vertical" if len(vertical) == len(rects) else "horizontal" if not vertical else "mixed"
            widths = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 3) for rect in rects})
            starts = sorted(rect[0] if direction == "vertical" else rect[1] for rect in rects)
            pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
            say(label, f"supply {name} {layer}: {len(rects)} {direction} straps, width {'/'.join(map(str, widths))} um, "
                       f"pitch {'/'.join(map(str, pitches)) or 'none'} um")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in pins.values()):
        faults.append("the abstract has no supply pins")

    # Layers that the abstract blocks over the whole outline
    whole = []
    partial = []
    for layer, rects in obstructions.items():
        if any(rect[0] <= EDGE_TOLERANCE and rect[1] <= EDGE_TOLERANCE and rect[2] >= width - EDGE_TOLERANCE
               and rect[3] >= height - EDGE_TOLERANCE for rect in rects):
            whole.append(layer)
        else:
            partial.append(layer)
    say(label, f"obstructions over the whole outline: {' '.join(whole) or 'none'}")
    if partial:
        say(label, f"obstructions over part of the outline: {' '.join(partial)}")
    return faults


def report_chains(label, path):
    top = scan_chains.load(path)
    chains = scan_chains.trace(top)
    faults = []
    for chain in chains:
        stages = chain["stages"]
        if chain["fault"]:
            faults.append(f"chain {chain['index']}: {chain['fault']}")
            continue
        say(label, f"chain {chain['index']}: scan_in[{chain['index']}] to scan_out[{chain['index']}], {len(stages)} flops, "
                   f"{'inverting' if chain['inverted'] else 'not inverting'}")
    lengths = [len(chain["stages"]) for chain in chains if not chain["fault"]]
    if lengths:
        say(label, f"chains: {len(chains)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    args = parser.parse_args()
    try:
        size, pins, obstructions = read_lef(args.lef)
        say(args.label, f"abstract {args.lef}, {size[0]} x {size[1]} um")
        die, def_pins = read_def_pins(args.def_path)
        faults = report_pins(args.label, size, pins, die, def_pins)
        faults += report_supplies(args.label, size, pins, obstructions)
        if args.netlist:
            faults += report_chains(args.label, args.netlist)
    except (OSError, FigureError, netlist.NetlistError) as error:
        say(args.label, f"FAIL, {error}")
        return 1
    for fault in faults:
        say(args.label, fault)
    if faults:
        say(args.label, f"FAIL, {count(len(faults), 'fault')}")
        return 1
    say(args.label, "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
