#!/usr/bin/env python3
"""Compare a level's hand-off views with the layout database they came from

The database is read from its DEF. Each view that is named is compared with it:
  --lef      the abstract: one block macro of the DEF's size, with the DEF's pins, their directions, uses, layers and
             shapes, and obstructions
  --gds      the stream: one top cell of the design's name, its outline the DEF's die, every component of the DEF
             placed in it by its master's name, and a label for every pin
  --netlist  the final netlist: the DEF's signal pins as ports, and every instance of the DEF that is not a filler,
             tap or decap, with its master
  --spef     parasitics: the design's name, its ports, and a net for every routed DEF net with two or more
             connections, and no net that the DEF does not have
Every view that is named must be read; a view that is missing, cut short or unparsed fails the check.
Usage: check_handoff.py LABEL --def DEF --macro NAME [--lef LEF] [--gds GDS] [--netlist V] [--spef SPEF ...]
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Masters that a netlist leaves out: they have no signal pin
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def transform(rect, origin, orient):
    """Place a pin's rectangle, given about its origin, by the pin's position and orientation"""
    (x1, y1, x2, y2), (ox, oy) = rect, origin
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turned:
        raise CheckError(f"pin orientation {orient} is not known")
    points = [turned[orient](x, y) for x, y in corners]
    xs = [p[0] + ox for p in points]
    ys = [p[1] + oy for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die, pins, components and nets of a DEF"""
    text = Path(path).read_text()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (unit and die and design):
        raise CheckError(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    scale = int(unit.group(1))
    result = {"design": design.group(1), "scale": scale, "die": tuple(int(v) for v in die.groups())}

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        items = [item.strip() for item in re.split(r"^\s*- ", match.group(2), flags=re.M) if item.strip()]
        if len(items) != int(match.group(1)):
            raise CheckError(f"{path}: {name} says {match.group(1)} items, {len(items)} read")
        return items

    pins = {}
    for item in section("PINS"):
        name = item.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        shapes = []
        # Each port has its layers and one placement
        for port in re.split(r"\+ PORT", item):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if layers and not place:
                raise CheckError(f"{path}: pin {name} has a shape without a placement")
            for layer, *rect in layers:
                shapes.append((layer, transform(tuple(int(v) for v in rect),
                                                (int(place.group(1)), int(place.group(2))), place.group(3))))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes),
                      "special": "+ SPECIAL" in item}
    result["pins"] = pins

    components = {}
    for item in section("COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if len(fields) < 2 or not place:
            raise CheckError(f"{path}: component {fields[:2]} is not placed")
        components[fields[0]] = {"master": fields[1], "at": (int(place.group(1)), int(place.group(2))),
                                 "orient": place.group(3)}
    result["components"] = components

    nets = {}
    for item in section("NETS"):
        name = item.split()[0]
        connections = len(re.findall(r"\( \S+ \S+ \)", item.split("+")[0]))
        nets[name] = {"connections": connections, "routed": "+ ROUTED" in item}
    result["nets"] = nets
    return result


def read_sizes(paths):
    """Outline of each macro in the given LEFs, in um"""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE (\S+) BY (\S+) ;", Path(path).read_text(),
                                               re.M | re.S):
            sizes[name] = (float(width), float(height))
    if paths and not sizes:
        raise CheckError(f"no macro size in {paths}")
    return sizes


def um(value, scale):
    return value / scale


class Report:
    def __init__(self, label):
        self.label = label
        self.failures = 0

    def line(self, view, ok, text):
        print(f"handoff: {self.label}: {view}: {'pass' if ok else 'FAIL'}, {text}")
        if not ok:
            self.failures += 1


def sample(items, count=5):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(str(item) for item in items[:count]) + more


def check_lef(report, database, path, macro):
    text = Path(path).read_text()
    scale = database["scale"]
    blocks = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(blocks) != 1 or blocks[0][0] != macro:
        report.line("lef", False, f"{path} holds the macros {[name for name, _ in blocks]}, expected only {macro}")
        return
    body = blocks[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    klass = re.search(r"^\s*CLASS (\S+)", body, re.M)
    x1, y1, x2, y2 = database["die"]
    width, height = um(x2 - x1, scale), um(y2 - y1, scale)
    ok = bool(size) and abs(float(size.group(1)) - width) < 0.5 / scale and abs(float(size.group(2)) - height) < 0.5 / scale
    report.line("lef", ok, f"size {size.groups() if size else None} um, the DEF's die {width:g} x {height:g} um")
    report.line("lef", bool(klass) and klass.group(1) == "BLOCK", f"class {klass.group(1) if klass else None}")

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)\bEND\b", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None:
                        raise CheckError(f"{path}: pin {name} has a rectangle before any layer")
                    rect = tuple(round(float(v) * scale) + offset for v, offset in zip(words[1:5], (x1, y1, x1, y1)))
                    shapes.append((layer, rect))
                elif words:
                    raise CheckError(f"{path}: pin {name}: line not understood: {line.strip()}")
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes)}

    want = database["pins"]
    missing, extra = set(want) - set(pins), set(pins) - set(want)
    report.line("lef", not missing and not extra,
                f"{len(pins)} pins against the DEF's {len(want)}" + (f"; missing {sample(missing)}" if missing else "")
                + (f"; not in the DEF {sample(extra)}" if extra else ""))
    wrong_direction = [name for name in set(want) & set(pins)
                       if (pins[name]["direction"], pins[name]["use"]) != (want[name]["direction"], want[name]["use"])]
    report.line("lef", not wrong_direction, f"direction and use of every pin" +
                (f"; differ at {sample(wrong_direction)}" if wrong_direction else ""))
    wrong_shape = [name for name in set(want) & set(pins) if pins[name]["shapes"] != want[name]["shapes"]]
    report.line("lef", not wrong_shape, f"layer and shapes of every pin" +
                (f"; differ at {sample(wrong_shape)}" if wrong_shape else ""))
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstructions.group(1)))) if obstructions else []
    report.line("lef", bool(layers), f"obstructions on {', '.join(layers) if layers else 'no layer'}")


def check_gds(report, database, path, macro, sizes):
    try:
        import klayout.db as kdb
    except ImportError:
        report.line("gds", False, "the klayout module cannot be imported (run with the Python that has it)")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        report.line("gds", False, f"top cells {[cell.name for cell in tops]}, expected only {macro}")
        return
    top = tops[0]
    scale = database["scale"]
    box = top.bbox().to_dtype(layout.dbu)
    x1, y1, x2, y2 = (um(v, scale) for v in database["die"])
    ok = all(abs(a - b) < 0.5 / scale for a, b in zip((box.left, box.bottom, box.right, box.top), (x1, y1, x2, y2)))
    report.line("gds", ok, f"outline ({box.left:g}, {box.bottom:g}) ({box.right:g}, {box.top:g}) um, "
                           f"the DEF's die ({x1:g}, {y1:g}) ({x2:g}, {y2:g}) um")

    # Every component stands in the stream as an instance of its master's cell, at its placement
    placed = Counter()
    for instance in top.each_inst():
        trans = instance.dcplx_trans
        placed[(instance.cell.name, round(trans.disp.x * scale), round(trans.disp.y * scale))] += 1
    wanted = Counter()
    for component in database["components"].values():
        wanted[component["master"]] += 1
    by_master = Counter()
    for (name, _, _), count in placed.items():
        by_master[name] += count
    differ = [f"{master} {count} in the DEF, {by_master[master]} in the GDS" for master, count in wanted.items()
              if by_master[master] != count]
    report.line("gds", not differ, f"{sum(wanted.values())} components in {len(wanted)} masters placed by name"
                + (f"; differ: {sample(differ, 3)}" if differ else ""))

    # Blocks and macros inside the level stand at their DEF placement
    # The stream places a cell's origin; the DEF places the lower-left corner of the turned outline, whose size
    # comes from the masters' LEF.
    blocks = [(name, c) for name, c in database["components"].items() if c["master"] in sizes]
    origins = {
        "N": lambda w, h: (0, 0), "S": lambda w, h: (w, h), "FS": lambda w, h: (0, h), "FN": lambda w, h: (w, 0),
        "W": lambda w, h: (h, 0), "E": lambda w, h: (0, w), "FW": lambda w, h: (0, 0), "FE": lambda w, h: (h, w),
    }
    at = Counter(placed.elements())
    moved = []
    for name, component in blocks:
        width, height = sizes[component["master"]]
        dx, dy = origins[component["orient"]](round(width * scale), round(height * scale))
        key = (component["master"], component["at"][0] + dx, component["at"][1] + dy)
        if at[key] > 0:
            at[key] -= 1
        else:
            moved.append(name)
    if sizes:
        report.line("gds", bool(blocks) and not moved, f"{len(blocks)} macros and blocks at their DEF placement"
                    + (f"; {len(moved)} not found at it: {sample(moved, 3)}" if moved else ""))

    # Every pin is labelled with its name
    labels = Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels[shape.text.string] += 1
    unlabelled = [name for name in database["pins"] if labels[name] == 0]
    report.line("gds", not unlabelled, f"labels of the {len(database['pins'])} pins"
                + (f"; missing {sample(unlabelled)}" if unlabelled else ""))


def verilog_ports(header, declarations):
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", declarations,
                                              re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add((f"{name}[{bit}]", direction))
            else:
                ports.add((name, direction))
    return ports


def check_netlist(report, database, path, macro):
    text = Path(path).read_text()
    modules = re.findall(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if [name for name, _, _ in modules] != [macro]:
        report.line("netlist", False, f"{path} holds the modules {[name for name, _, _ in modules]}, expected only {macro}")
        return
    _, header, body = modules[0]
    ports = verilog_ports(header, body)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    want = {(name, directions.get(pin["direction"], "?")) for name, pin in database["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = want - ports, ports - want
    report.line("netlist", not missing and not extra, f"{len(ports)} ports against the DEF's {len(want)} signal pins"
                + (f"; missing {sample(missing)}" if missing else "") + (f"; not in the DEF {sample(extra)}" if extra else ""))

    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+ |[A-Za-z_][\w$\[\]]*)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = master
    components = database["components"]
    # DEF names escape hierarchy and bus characters with a backslash; compare without them
    plain = {name.replace("\\", ""): component for name, component in components.items()}
    missing = [name for name in instances if name.replace("\\", "") not in plain]
    wrong = [name for name in instances if name.replace("\\", "") in plain
             and plain[name.replace("\\", "")]["master"] != instances[name]]
    listed = {name.replace("\\", "") for name in instances}
    left_out = [name for name, component in plain.items()
                if name not in listed and not PHYSICAL_ONLY.match(component["master"])]
    report.line("netlist", bool(instances) and not missing and not wrong and not left_out,
                f"{len(instances)} instances, every one in the DEF with its master, and every DEF component but "
                f"{len(components) - len(instances)} fillers, taps and decaps in the netlist"
                + (f"; not in the DEF {sample(missing)}" if missing else "")
                + (f"; other master {sample(wrong)}" if wrong else "")
                + (f"; left out {sample(left_out)}" if left_out else ""))


def check_spef(report, database, path, macro):
    text = Path(path).read_text()
    design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
    report.line("spef", bool(design) and design.group(1) == macro,
                f"{Path(path).name}: design {design.group(1) if design else None}")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    ports_text = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.M | re.S)
    ports = {line.split()[0] for line in ports_text.group(1).splitlines()} if ports_text else set()
    ports = {names.get(port[1:], port) if port.startswith("*") else port for port in ports}
    want = {name for name, pin in database["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.line("spef", ports == want, f"{Path(path).name}: {len(ports)} ports against the DEF's {len(want)}"
                + (f"; differ at {sample(ports ^ want)}" if ports != want else ""))
    nets = set()
    for reference in re.findall(r"^\*D_NET (\S+) ", text, re.M):
        nets.add(names.get(reference[1:], reference) if reference.startswith("*") else reference)
    ends = len(re.findall(r"^\*END$", text, re.M))
    plain = {name.replace("\\", ""): net for name, net in database["nets"].items()}
    nets = {name.replace("\\", "") for name in nets}
    unknown = nets - set(plain)
    missing = [name for name, net in plain.items() if net["routed"] and net["connections"] >= 2 and name not in nets]
    report.line("spef", bool(nets) and ends == len(re.findall(r"^\*D_NET ", text, re.M)) and not unknown and not missing,
                f"{Path(path).name}: {len(nets)} nets, {ends} ended, against {sum(1 for n in plain.values() if n['routed'] and n['connections'] >= 2)} "
                f"routed DEF nets of two or more connections"
                + (f"; not in the DEF {sample(unknown)}" if unknown else "") + (f"; missing {sample(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("label")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--cell-lefs", nargs="*", default=[], help="LEFs of the macros and blocks placed inside")
    args = parser.parse_args()
    report = Report(args.label)
    views = [(kind, path) for kind, path in (("lef", args.lef), ("gds", args.gds), ("netlist", args.netlist))
             if path] + [("spef", path) for path in args.spef]
    if not views:
        print(f"handoff: {args.label}: FAIL, no view is named")
        return 1
    try:
        database = read_def(args.def_file)
        print(f"handoff: {args.label}: database {args.def_file}: design {database['design']}, "
              f"{len(database['pins'])} pins, {len(database['components'])} components, {len(database['nets'])} nets")
        if database["design"] != args.macro:
            report.line("def", False, f"the DEF's design is {database['design']}, the views' {args.macro}")
        for kind, path in views:
            if not Path(path).is_file():
                report.line(kind, False, f"{path} does not exist")
                continue
            if kind == "gds":
                check_gds(report, database, path, args.macro, read_sizes(args.cell_lefs))
            else:
                {"lef": check_lef, "netlist": check_netlist, "spef": check_spef}[kind](report, database, path, args.macro)
    except (CheckError, OSError, ValueError, AttributeError, IndexError) as error:
        print(f"handoff: {args.label}: FAIL, {error}")
        return 1
    if report.failures:
        print(f"handoff: FAIL, {args.label}: {report.failures} comparisons failed")
        return 1
    print(f"handoff: PASS, {args.label}: {', '.join(kind for kind, _ in views)} agree with {Path(args.def_file).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
