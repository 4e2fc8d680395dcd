"""Units of almach_dpd in a netlist or layout"""

import gzip
import re

import netlist

# Instance prefixes of rtl/almach_dpd.sv, by row
UNIT_PREFIXES = [
    ("capture", "Capture", "u_capture."),
    ("basis", "Basis", "u_basis."),
    ("broadcast", "Broadcast", "u_broadcast."),
    ("reduce", "Reduction", "u_reduce."),
    ("scalar", "Scalar", "u_scalar."),
    ("vector_store", "Vector store", "u_vector_store."),
    ("weight_store", "Weight store", "u_weight_store."),
    ("sequencer", "Sequencer", "u_sequencer."),
    ("apb_regs", "Register file", "u_apb_regs."),
    ("cdc", "Crossings", "u_cdc."),
    ("top", "Top level", "u_apb_clock_mux."),
    ("top", "Top level", "u_core_reset."),
    ("top", "Top level", "u_apb_reset."),
]
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")

# Lane tiles of the eight-lane derivative, with the ties that layout names after them
TILE = re.compile(r"g_tiles\.g_lane\[(\d+)\]\.u_lane(_\d+)?$")

TOP = "top"
CLOCK_TREE = "clock_tree"
PHYSICAL = "physical"

# Scan pins are left out of the ownership, because the chains join flops of every unit
SCAN_PINS = {"SI", "SE"}


class UnitError(Exception):
    pass


def lane_key(index):
    return f"lane_{index}"


def title(key):
    if key.startswith("lane_"):
        return f"Lane {key[5:]}"
    if key == CLOCK_TREE:
        return "Clock tree"
    for unit, name, _ in UNIT_PREFIXES:
        if unit == key:
            return name
    raise UnitError(f"no unit {key}")


def row_keys(lanes):
    """Rows in the order of the tables"""
    keys = ["capture", "basis"] + [lane_key(index) for index in range(lanes)]
    keys += ["broadcast", "reduce", "scalar", "vector_store", "weight_store", "sequencer", "apb_regs", "cdc", TOP]
    return keys


def unit_of_name(name, wrapper=""):
    """Unit of an instance that keeps its hierarchical name, None for a cell that synthesis or layout named

    A wrapper names the instance of almach_dpd in a level above it, such as u_dpd. in the derivative's top level.
    """
    if wrapper and name.startswith(wrapper):
        name = name[len(wrapper):]
    found = LANE.match(name) or TILE.match(name)
    if found:
        return lane_key(int(found.group(1)))
    for key, _, prefix in UNIT_PREFIXES:
        if name.startswith(prefix):
            return key
    if "." in name:
        raise UnitError(f"instance {name} lies in no unit of the top level")
    return None


# ==============================================================================
# Kit views

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()
        self.width = None
        self.height = None
        self.macro = False
        self.register = False


def read_liberty(paths, cells=None):
    """Area and pin directions of each cell of the Liberty files"""
    cells = {} if cells is None else cells
    group = re.compile(r"^\s*(cell|pin|bus|bundle)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    flop = re.compile(r"^\s*ff\s*\(")
    attribute = re.compile(r"^\s*(area|direction|clock)\s*:\s*\"?([^\s\";]+)\"?\s*;?\s*$")
    for path in paths:
        found = 0
        with open_text(path) as handle:
            depth = 0
            cell = None
            pin = None
            pin_depth = None
            for line in handle:
                opening = group.match(line)
                if opening:
                    kind, name = opening.groups()
                    if kind == "cell" and depth == 1:
                        cell = cells.setdefault(name, Cell(name))
                        found += 1
                    elif cell is not None and pin is None and depth == 2:
                        pin = name
                        pin_depth = depth
                elif cell is not None and depth == 2 and flop.match(line):
                    cell.register = True
                elif cell is not None:
                    value = attribute.match(line)
                    if value:
                        key, text = value.groups()
                        if key == "area" and depth == 2:
                            cell.area = float(text)
                        elif pin is not None and depth == pin_depth + 1:
                            if key == "direction" and text == "output":
                                cell.outputs.add(pin)
                            elif key == "direction" and text in ("input", "inout"):
                                cell.inputs.add(pin)
                            elif key == "clock" and text == "true":
                                cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
        if found == 0:
            raise UnitError(f"{path}: no cell in the Liberty file")
    return cells


def read_lef(paths, cells=None):
    """Sizes of the macros of the LEF files, and whether each is a block"""
    cells = {} if cells is None else cells
    for path in paths:
        with open_text(path) as handle:
            cell = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], Cell(words[1]))
                elif cell is not None and words[0] == "CLASS":
                    cell.macro = words[1] == "BLOCK"
                elif cell is not None and words[0] == "SIZE":
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                elif cell is not None and words[0] == "END" and words[1:2] == [cell.name]:
                    cell = None
    return cells


# ==============================================================================
# Connectivity

class Design:
    """Instances, their masters and the nets that join their pins"""

    def __init__(self):
        self.masters = {}
        self.drivers = {}
        self.loads = {}
        self.inputs_of = {}
        self.outputs_of = {}
        self.pin_nets = {}

    def add_instance(self, name, master):
        self.masters[name] = master
        self.inputs_of[name] = set()
        self.outputs_of[name] = set()

    def connect(self, net, instance, pin, cells):
        self.pin_nets.setdefault(instance, []).append((pin, net))
        pin = pin.split("[")[0]
        cell = cells.get(self.masters[instance])
        if cell is None:
            raise UnitError(f"instance {instance}: cell {self.masters[instance]} is in no Liberty file")
        if pin in cell.outputs:
            self.drivers.setdefault(net, []).append(instance)
            self.outputs_of[instance].add(net)
        elif pin in cell.inputs:
            if pin in SCAN_PINS:
                return
            kind = "clock" if pin in cell.clocks else "data"
            self.loads.setdefault(net, []).append((instance, kind))
            self.inputs_of[instance].add(net)
        elif pin not in ("VDD", "VSS"):
            raise UnitError(f"instance {instance}: pin {pin} of {cell.name} has no direction in the Liberty files")


def design_from_verilog(path, cells):
    modules = netlist.parse_verilog(path)
    top = netlist.top_module(modules)
    design = Design()
    for instance in top.instances:
        if instance.cell in modules:
            raise UnitError(f"{path}: instance {instance.name} of module {instance.cell}; the netlist must be flat")
        design.add_instance(instance.name, instance.cell)
    for instance in top.instances:
        for pin, bits in instance.connections.items():
            for bit in bits:
                if not bit.startswith("1'b"):
                    design.connect(bit, instance.name, pin, cells)
    return design


def ownership(design, wrapper=""):
    """Unit of every instance

    An instance that keeps a name of the RTL belongs to that unit. Every other cell belongs to the unit whose
    registers, macros and clock gates its outputs reach through other such cells. Where they reach several
    units, it belongs to the one unit that drives it, else to the top level. A buffer or inverter whose loads
    are all clock pins or other such cells belongs to the clock tree.
    """
    owner = {}
    for name in design.masters:
        owner[name] = unit_of_name(name, wrapper)
    keys = sorted({key for key in owner.values() if key and key != PHYSICAL} | {TOP})
    bit = {key: 1 << index for index, key in enumerate(keys)}
    for name, key in owner.items():
        if key is None and not design.inputs_of[name] and not design.outputs_of[name]:
            owner[name] = PHYSICAL
    anonymous = [name for name, key in owner.items() if key is None]

    # Fold sets over the cells that no name places, depth first without recursion
    def fold(start_names, neighbours, seed):
        result = {}
        for start in start_names:
            if start in result:
                continue
            stack = [(start, iter(neighbours(start)))]
            result[start] = 0
            while stack:
                name, pending = stack[-1]
                advanced = False
                for other in pending:
                    if owner[other] is not None:
                        result[name] |= seed(other)
                    elif other not in result:
                        result[other] = 0
                        stack.append((other, iter(neighbours(other))))
                        advanced = True
                        break
                    else:
                        result[name] |= result[other]
                if not advanced:
                    stack.pop()
                    if stack:
                        result[stack[-1][0]] |= result[name]
        return result

    def sinks(name):
        for net in design.outputs_of[name]:
            for load, _ in design.loads.get(net, ()):
                yield load

    def sources(name):
        for net in design.inputs_of[name]:
            for driver in design.drivers.get(net, ()):
                yield driver

    forward = fold(anonymous, sinks, lambda other: bit[owner[other]])
    backward = fold(anonymous, sources, lambda other: bit[owner[other]])

    # Find the clock tree
    clock_cells = set()
    changed = True
    while changed:
        changed = False
        for name in anonymous:
            if name in clock_cells:
                continue
            if len(design.inputs_of[name]) != 1:
                continue
            loads = [(load, kind) for net in design.outputs_of[name] for load, kind in design.loads.get(net, ())]
            if loads and all(kind == "clock" or load in clock_cells for load, kind in loads):
                clock_cells.add(name)
                changed = True

    single = {value: key for key, value in bit.items()}
    physical = sum(1 for key in owner.values() if key == PHYSICAL)
    counts = {"named": len(design.masters) - len(anonymous) - physical, "physical": physical,
              "loads": 0, "drivers": 0, "clock": 0, "shared": 0}
    for name in anonymous:
        if name in clock_cells:
            owner[name] = CLOCK_TREE
            counts["clock"] += 1
        elif forward[name] in single:
            owner[name] = single[forward[name]]
            counts["loads"] += 1
        elif backward[name] in single:
            owner[name] = single[backward[name]]
            counts["drivers"] += 1
        else:
            owner[name] = TOP
            counts["shared"] += 1
    return owner, counts


# ==============================================================================
# Layout

class Placement:
    def __init__(self, master, x, y, orient):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Layout(Design):
    """A design read from DEF, with its placements, signal pins and routed wires"""

    def __init__(self):
        super().__init__()
        self.placements = {}
        self.pins = {}
        self.wire_length = {}
        self.wire_box = {}
        self.wires = {}
        self.design = None
        self.die = None
        self.units_per_micron = None

    def box(self, name, cells):
        """Lower left and upper right corner of an instance in microns"""
        place = self.placements[name]
        cell = cells[place.master]
        width, height = cell.width, cell.height
        if place.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place.x, place.y, place.x + width, place.y + height

    def centre(self, name, cells):
        left, bottom, right, top = self.box(name, cells)
        return (left + right) / 2, (bottom + top) / 2


def def_name(token):
    return token.replace("\\", "")


def read_def(path, cells, keep_wires=None):
    """Placement, connectivity and routed wires of a DEF

    keep_wires, a test on a net's name, keeps the routed segments of the nets it passes, by layer in microns.
    """
    layout = Layout()
    layer = None
    keep = False
    section = None
    statement = []
    net = None
    measure = False
    points = []
    length = 0
    extent = None
    reading_pins = False

    def finish_net():
        if measure:
            layout.wire_length[net] = length / layout.units_per_micron
            if extent is not None:
                layout.wire_box[net] = tuple(value / layout.units_per_micron for value in extent)

    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS":
                    layout.units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die = tuple(value / layout.units_per_micron for value in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "NETS" and net is not None:
                    finish_net()
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                try:
                    name, master = def_name(statement[1]), statement[2]
                    if "PLACED" in statement or "FIXED" in statement:
                        at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                        x, y = int(statement[at + 2]), int(statement[at + 3])
                        layout.placements[name] = Placement(master, x / layout.units_per_micron,
                                                            y / layout.units_per_micron, statement[at + 5])
                    layout.add_instance(name, master)
                except (IndexError, ValueError):
                    raise UnitError(f"{path}:{line_number}: unparsed component") from None
                statement = []
                continue

            # Signal pins at their first layer and place
            if section == "PINS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                placed = [word for word in ("PLACED", "FIXED") if word in statement]
                if "SPECIAL" not in statement and "LAYER" in statement and placed:
                    at = statement.index(placed[0])
                    pin_layer = statement[statement.index("LAYER") + 1]
                    try:
                        x, y = int(statement[at + 2]), int(statement[at + 3])
                    except (IndexError, ValueError):
                        raise UnitError(f"{path}:{line_number}: unparsed pin") from None
                    scale = layout.units_per_micron
                    layout.pins[def_name(statement[1])] = (pin_layer, x / scale, y / scale)
                statement = []
                continue

            # Nets: connections first, then the routed wires
            if words[0] == "-":
                if net is not None:
                    finish_net()
                net = def_name(words[1])
                keep = keep_wires is not None and keep_wires(net)
                points = []
                length = 0
                extent = None
                measure = False
                words = words[2:]
                reading_pins = True
            elif words[0] in ("+", "NEW"):
                reading_pins = False
            if reading_pins:
                index = 0
                while index < len(words) and words[index] == "(":
                    instance, pin = def_name(words[index + 1]), words[index + 2]
                    if instance != "PIN":
                        layout.connect(net, instance, pin, cells)
                    index += 4
                if index < len(words) and words[index] == "+":
                    reading_pins = False
                    measure = True
                    words = words[index:]
                else:
                    continue
            if not measure:
                continue

            # Add up the routed segments
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    points = []
                    layer = words[index + 1] if index + 1 < len(words) else None
                    index += 2
                    continue
                if word == "RECT" or word == "VIRTUAL":
                    index += 6 if word == "RECT" else 4
                    continue
                if word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    if points:
                        length += abs(x - points[-1][0]) + abs(y - points[-1][1])
                        if keep:
                            ends = (points[-1][0], points[-1][1], x, y)
                            layout.wires.setdefault(net, []).append(
                                (layer, tuple(value / layout.units_per_micron for value in ends)))
                    points.append((x, y))
                    extent = (x, y, x, y) if extent is None else (min(extent[0], x), min(extent[1], y),
                                                                    max(extent[2], x), max(extent[3], y))
                    index = close + 1
                    continue
                index += 1
    if layout.units_per_micron is None or layout.die is None:
        raise UnitError(f"{path}: no UNITS or DIEAREA line")
    if not layout.placements:
        raise UnitError(f"{path}: no placed component")
    return layout
