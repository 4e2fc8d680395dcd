"""Workload power by class and unit"""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib

import units

CLASSES = ["sram_clock", "sram_access", "sram_leakage", "sram_fixed", "registers", "clock_gates", "clock_tree",
           "combinational", "physical"]
FIELDS = ["section", "unit", "item", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
          "toggles_per_s", "duty"]
BLOCKS = "hardened_blocks"
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.05

# SRAM groups of rtl/almach_dpd.sv, by instance name
SRAM_GROUPS = [
    ("lanes", re.compile(r"(?:g_lane\[\d+\]\.)?u_lane\.g_delay\[\d+\]\.u_basis_[ab]\.u_macro")),
    ("capture", re.compile(r"u_capture\.u_store_[ab]\.u_macro")),
    ("q_store", re.compile(r"u_vector_store\.u_q_[ab]\.u_macro")),
    ("r_store", re.compile(r"u_vector_store\.u_r_[ab]\.u_macro")),
    ("weight_store", re.compile(r"u_weight_store\.u_store\.u_macro")),
]
CHIP_ENABLE = "ce_in"
CLOCK_PORT = "clk"

# Statements of the sign-off's activity file that apply the array to the pins and ports
ACTIVITY_SET = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


class PowerError(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def need(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: no such file")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise PowerError(f"{where}: {text!r} is not a finite power or rate")
    return value


# ==============================================================================
# Sign-off outputs

def read_report(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise PowerError(f"{path}: {error}") from None
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    """Power of every instance in W, by name"""
    instances = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if line_number == 1:
                if fields != TSV_HEADER:
                    raise PowerError(f"{where}: header {line.strip()!r}, expected {' '.join(TSV_HEADER)}")
                continue
            if len(fields) != len(TSV_HEADER) or not fields[0] or not fields[1]:
                raise PowerError(f"{where}: unreadable line {line.rstrip()!r}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # The power table holds single-precision sums.
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
                raise PowerError(f"{where}: {name} has a total of {total} W, not the sum of its parts")
            if name in instances:
                raise PowerError(f"{where}: {name} is listed twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise PowerError(f"{path}: no instance")
    return instances


def read_activity(path):
    """Toggles per second and duty of every pin that the workload annotates"""
    activity = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            found = ACTIVITY_SET.fullmatch(text)
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                where = f"{path}:{line_number}"
                activity[name] = (number(found.group(2), where), number(found.group(3), where))
            elif text and text not in ACTIVITY_LOOP:
                raise PowerError(f"{path}:{line_number}: unreadable line {line.rstrip()!r}")
    if not activity:
        raise PowerError(f"{path}: no activity")
    return activity


def read_clock_energy(path):
    """Energy per rising and per falling edge on the clock pin of each cell of a macro view, in pJ

    The kit's macro views state no energy unit, so the script expects the unit that the Liberty units give
    (1 V and 1 pF, which is 1 pJ) and stops at any other.
    """
    energies = {}
    depth = 0
    cell = pin = power = None
    clock = False
    tables = {}
    volts = farads = None
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{")
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            opening = group.match(line)
            if opening:
                kind, name = opening.groups()
                if kind == "cell" and depth == 1:
                    cell = name
                elif kind in ("pin", "bus") and cell is not None and depth == 2:
                    pin, clock, tables = name, False, {}
                elif kind in ("rise_power", "fall_power") and pin is not None:
                    power = kind
            elif re.match(r"^\s*voltage_unit\s*:", line):
                volts = line.split(":")[1].strip(" \";\n")
            elif re.match(r"^\s*capacitive_load_unit\s*\(", line):
                farads = re.sub(r"\s", "", line.split("(")[1].split(")")[0]).lower()
            elif pin is not None and re.match(r"^\s*clock\s*:\s*true\s*;", line):
                clock = True
            elif power is not None and re.match(r"^\s*values\s*\(", line):
                try:
                    values = [float(value) for value in line.split('"')[1].split(",")]
                except (IndexError, ValueError):
                    raise PowerError(f"{path}:{line_number}: unreadable values {line.strip()!r}") from None
                tables.setdefault(power, []).append((line_number, values))
            depth += line.count("{") - line.count("}")
            if power is not None and depth <= 4:
                power = None
            if pin is not None and depth <= 2:
                if clock:
                    edges = [tables.get(kind, []) for kind in ("rise_power", "fall_power")]
                    if [len(found) for found in edges] != [1, 1]:
                        raise PowerError(f"{path}: clock pin {pin} of {cell} needs one rise and one fall energy")
                    # Take a table only while it is flat, because the slew at each clock pin is not known here.
                    for (table_line, values), in edges:
                        if max(values) - min(values) > 1e-9:
                            raise PowerError(f"{path}:{table_line}: the clock energy of {cell} depends on the slew")
                    energies[cell] = (pin, edges[0][0][1][0], edges[1][0][1][0])
                pin = None
            if depth <= 1:
                cell = None
    if (volts, farads) != ("1V", "1,pf"):
        raise PowerError(f"{path}: units {volts} and {farads}, expected 1V and 1,pf")
    if not energies:
        raise PowerError(f"{path}: no cell with a clock pin energy")
    return energies


def read_gates(paths):
    """Clock-gating cells and latches of the Liberty files"""
    gates, latches = set(), set()
    for path in paths:
        cell = None
        with units.open_text(path) as handle:
            for line in handle:
                if "cell" in line:
                    found = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                if "clock_gating_integrated_cell" in line:
                    gates.add(cell)
                elif re.match(r"^\s*latch\s*\(", line):
                    latches.add(cell)
    return gates, latches - gates


def read_fixed_share(path):
    """Power that the specification adds to each SRAM instance, in mW, by macro"""
    with open(need(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{path}: {error}") from None
    share = limits.get("power", {}).get("macro_mw")
    if not isinstance(share, dict) or not share:
        raise PowerError(f"{path}: no [power] macro_mw")
    return share


# ==============================================================================
# Classes

def sram_group(name, wrapper=""):
    if wrapper and name.startswith(wrapper):
        name = name[len(wrapper):]
    for key, pattern in SRAM_GROUPS:
        if pattern.fullmatch(name):
            return key
    raise PowerError(f"SRAM {name} is in no SRAM group")


def clock_tree(design, buffers):
    """Buffers and inverters whose outputs reach clock pins, through other such cells"""
    clock_nets = {net for net, loads in design.loads.items() if any(kind == "clock" for _, kind in loads)}
    tree = set()
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for driver in design.drivers.get(net, ()):
            if driver in tree or design.masters[driver] not in buffers:
                continue
            tree.add(driver)
            for source in design.inputs_of[driver]:
                if source not in clock_nets:
                    clock_nets.add(source)
                    pending.append(source)
    return tree


def clock_source(design, tree, net):
    """First cell ahead of a clock net that is not a tree buffer, or None at a port"""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        if drivers[0] not in tree:
            return drivers[0]
        net = next(iter(design.inputs_of[drivers[0]]))
    return None


def clock_pin_net(design, cells, name):
    clocks = cells[design.masters[name]].clocks
    nets = [net for pin, net in design.pin_nets.get(name, []) if pin in clocks]
    return nets[0] if len(nets) == 1 else None


def tree_parts(design, tree, gates, srams):
    """Part of the clock tree that each buffer is in: feeding SRAMs alone, behind a clock gate, or the trunk"""
    def sinks(name):
        found = set()
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            for net in design.outputs_of[current]:
                for load, _ in design.loads.get(net, ()):
                    if load not in tree:
                        found.add("sram" if load in srams else "other")
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found

    parts = {}
    for name in tree:
        source = clock_source(design, tree, next(iter(design.inputs_of[name])))
        if sinks(name) == {"sram"}:
            parts[name] = "sram_feed"
        elif source is not None and design.masters[source] in gates:
            parts[name] = "gated"
        else:
            parts[name] = "trunk"
    return parts


# ==============================================================================
# Breakdown

class Sum:
    def __init__(self):
        self.instances = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.fixed = 0.0
        self.toggles = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, fixed=0.0, count=1):
        self.instances += count
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.fixed += fixed

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.fixed


def breakdown(folder, netlist_path, lib_paths, limits_path, wrapper="", single_unit=None, blocks=(), block_mw=0.0):
    start = time.time()

    def progress(text):
        print(f"power-breakdown: {text} ({time.time() - start:.1f} s)", flush=True)

    figures = read_report(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{len(instances):,} instances in the sign-off's power table")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"{len(activity):,} pins and ports in the workload's activity")

    macro_paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not macro_paths:
        raise PowerError(f"{folder}/power: no macro view")
    energies = {}
    for path in macro_paths:
        if blocks and any(re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(block)}\"?\s*\)", open(path).read(), re.M)
                          for block in blocks):
            continue
        energies.update(read_clock_energy(path))
    share = read_fixed_share(limits_path)
    cells = units.read_liberty(lib_paths + macro_paths)
    gates, latches = read_gates(lib_paths)
    buffers = {name for name, cell in cells.items()
               if len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.register and name not in gates}
    progress(f"{len(cells)} cells, {len(gates)} clock gates and {len(energies)} SRAM views read")

    design = units.design_from_verilog(need(netlist_path), cells)
    # A hardened level names its cells after its own hierarchy, so all its cells may be given one unit
    if single_unit:
        owner = {name: single_unit for name in design.masters}
    else:
        owner, _ = units.ownership(design, wrapper)
    progress(f"{len(design.masters):,} instances in {shown(netlist_path)}")

    # Match the netlist to the power table
    for name, master in design.masters.items():
        if name not in instances:
            raise PowerError(f"{netlist_path}: instance {name} has no power in the sign-off's table")
        if instances[name][0] != master:
            raise PowerError(f"instance {name} is {master} in the netlist and {instances[name][0]} in the power table")
    for name, (cell, internal, switching, leakage) in instances.items():
        if name not in design.masters and internal + switching + leakage > 0:
            raise PowerError(f"instance {name} ({cell}) has power but is not in the netlist")

    srams = {name for name, master in design.masters.items() if master in energies}
    tree = clock_tree(design, buffers)
    parts = tree_parts(design, tree, gates, srams)

    classes = {key: Sum() for key in CLASSES + [BLOCKS]}
    by_unit = {}
    groups = {}
    gating = {}
    tree_sums = {}

    def add(unit, key, **values):
        classes[key].add(**values)
        by_unit.setdefault(unit, {}).setdefault(key, Sum()).add(**values)

    for name, (cell, internal, switching, leakage) in instances.items():
        if name not in design.masters:
            add(units.PHYSICAL, "physical")
            continue
        unit = owner[name]
        if name in srams:
            pin, rise, fall = energies[cell]
            toggles = activity.get(f"{name}.{pin}")
            enable = activity.get(f"{name}.{CHIP_ENABLE}")
            if toggles is None or enable is None:
                raise PowerError(f"SRAM {name}: no activity on its {pin} or {CHIP_ENABLE} pin")
            # Half of the toggles are rising edges and half falling ones.
            clock = toggles[0] / 2 * (rise + fall) * 1e-12
            if clock > internal * (1 + 1e-6) + 1e-12:
                raise PowerError(f"SRAM {name}: {clock * 1e3:.4f} mW on the clock pin, above its internal power "
                                 f"of {internal * 1e3:.4f} mW")
            clock = min(clock, internal)
            if cell not in share:
                raise PowerError(f"{limits_path}: no fixed share for {cell}")
            add(unit, "sram_clock", internal=clock)
            add(unit, "sram_access", internal=internal - clock, switching=switching)
            add(unit, "sram_leakage", leakage=leakage)
            add(unit, "sram_fixed", fixed=share[cell] * 1e-3)
            group = groups.setdefault(sram_group(name, wrapper), {"clock": Sum(), "access": Sum(), "leakage": Sum(),
                                                         "toggles": 0.0, "enable": 0.0, "enable_duty": 0.0})
            group["clock"].add(internal=clock)
            group["access"].add(internal=internal - clock, switching=switching)
            group["leakage"].add(leakage=leakage)
            group["toggles"] += toggles[0]
            group["enable"] += enable[0]
            group["enable_duty"] += enable[1]
        elif cell in blocks:
            # The sign-off counts a hardened block with its own run's workload power
            add(unit, BLOCKS, internal=internal, switching=switching, leakage=leakage, fixed=block_mw * 1e-3)
        elif cells[cell].register or cell in latches:
            add(unit, "registers", internal=internal, switching=switching, leakage=leakage)
            net = clock_pin_net(design, cells, name)
            if net is None:
                raise PowerError(f"register {name}: no single clock pin")
            source = clock_source(design, tree, net)
            gated = "gated" if source is not None and design.masters[source] in gates else "ungated"
            pin = next(pin for pin, pin_net in design.pin_nets[name] if pin_net == net)
            edges = activity.get(f"{name}.{pin}")
            if edges is None:
                raise PowerError(f"register {name}: no activity on its clock pin {pin}")
            sums = gating.setdefault(unit, {"gated": Sum(), "ungated": Sum()})
            sums[gated].add(internal, switching, leakage)
            sums[gated].toggles += edges[0]
        elif cell in gates:
            add(unit, "clock_gates", internal=internal, switching=switching, leakage=leakage)
        elif name in tree:
            add(units.CLOCK_TREE, "clock_tree", internal=internal, switching=switching, leakage=leakage)
            tree_sums.setdefault(parts[name], Sum()).add(internal, switching, leakage)
        else:
            add(unit, "combinational", internal=internal, switching=switching, leakage=leakage)
    progress(f"{len(srams)} SRAMs, {classes['registers'].instances:,} registers, "
             f"{classes['clock_gates'].instances} clock gates, {len(tree):,} clock tree buffers")

    # Add up against the sign-off's figures
    liberty = Sum()
    for cell, internal, switching, leakage in instances.values():
        liberty.add(internal, switching, leakage)
    whole = sum(item.total for item in classes.values()) * 1e3
    checks = [("power_mw", whole), ("internal_power_mw", liberty.internal * 1e3),
              ("switching_power_mw", liberty.switching * 1e3), ("leakage_power_mw", liberty.leakage * 1e3)]
    for figure, measured in checks:
        if abs(measured - figures[figure]) > TOLERANCE_MW:
            raise PowerError(f"the classes add up to {measured:.3f} mW of {figure}, and report.json gives "
                             f"{figures[figure]:.3f} mW")
    network = (classes["clock_tree"].total + classes["clock_gates"].total) * 1e3
    progress(f"{whole:.3f} mW in all against {figures['power_mw']:.3f} mW in report.json; clock tree and gates "
             f"{network:.3f} mW against a clock network of {figures['clock_power_mw']:.3f} mW")

    rows = []

    def row(section, unit, item, value, toggles="", duty=""):
        rows.append([section, unit, item, value.instances, f"{value.internal * 1e3:.6f}",
                     f"{value.switching * 1e3:.6f}", f"{value.leakage * 1e3:.6f}", f"{value.total * 1e3:.6f}",
                     toggles, duty])

    # Hardened blocks get a class of their own, only where there are any
    shown_classes = CLASSES + ([BLOCKS] if classes[BLOCKS].instances else [])
    for key in shown_classes:
        row("class", "all", key, classes[key])
    for unit in sorted(by_unit):
        for key in shown_classes:
            if key in by_unit[unit]:
                row("unit", unit, key, by_unit[unit][key])
    for key, _ in SRAM_GROUPS:
        if key not in groups:
            continue
        group = groups[key]
        count = group["clock"].instances
        row("sram", key, "clock", group["clock"], f"{group['toggles'] / count:.6g}")
        row("sram", key, "access", group["access"], f"{group['enable'] / count:.6g}",
            f"{group['enable_duty'] / count:.6g}")
        row("sram", key, "leakage", group["leakage"])
    for unit in sorted(gating):
        for key in ("gated", "ungated"):
            value = gating[unit][key]
            row("gating", unit, key, value, f"{value.toggles / value.instances:.6g}" if value.instances else "")
    for part in ("trunk", "gated", "sram_feed"):
        row("clock_tree", part, "buffers", tree_sums.get(part, Sum()))

    # Keep the sign-off's own figures beside the classes
    if CLOCK_PORT not in activity:
        raise PowerError(f"no activity on the clock port {CLOCK_PORT}")
    rows.append(["check", "all", "report", len(instances), f"{figures['internal_power_mw']:.6f}",
                 f"{figures['switching_power_mw']:.6f}", f"{figures['leakage_power_mw']:.6f}",
                 f"{figures['power_mw']:.6f}", f"{activity[CLOCK_PORT][0]:.6g}", f"{activity[CLOCK_PORT][1]:.6g}"])
    rows.append(["check", "all", "clock_network", "", "", "", "", f"{figures['clock_power_mw']:.6f}", "", ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off's workload power down by class and unit")
    parser.add_argument("--signoff", required=True, help="sign-off folder of one revision")
    parser.add_argument("--netlist", help="netlist that the power was computed on (default: layout/final.v there)")
    parser.add_argument("--libs", required=True, help="Liberty files of the kit, separated by spaces")
    parser.add_argument("--limits", required=True, help="sign-off limits with the fixed SRAM share")
    parser.add_argument("--revision", required=True, help="revision name, such as base or eco")
    parser.add_argument("--run", required=True, help="run name, such as r21")
    parser.add_argument("--output", required=True, help="CSV to write")
    parser.add_argument("--target", default="make power-breakdown", help="the make target named in the CSV")
    parser.add_argument("--wrapper", default="", help="instance of almach_dpd in a level above it, such as u_dpd.")
    parser.add_argument("--unit", help="one unit for every cell, for a hardened level")
    parser.add_argument("--blocks", default="", help="masters of hardened blocks inside, separated by spaces")
    parser.add_argument("--block-report", help="report.json of the blocks' own sign-off, whose power each copy adds")
    args = parser.parse_args()

    netlist_path = args.netlist or os.path.join(args.signoff, "layout", "final.v")
    print(f"power-breakdown: run {args.run}, revision {args.revision}, {shown(args.signoff)}", flush=True)
    try:
        block_mw = read_report(args.block_report)["power_mw"] if args.block_report else 0.0
        rows = breakdown(args.signoff, netlist_path, args.libs.split(), args.limits, args.wrapper, args.unit,
                         tuple(args.blocks.split()), block_mw)
        report = os.path.join(args.signoff, "report.json")
        with open(args.output, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/power_breakdown.py ({args.target}) from run {args.run}, "
                         f"revision {args.revision}, {shown(args.signoff)} (report.json sha256 {digest(report)}); "
                         f"do not edit.\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(FIELDS)
            writer.writerows(rows)
    except (OSError, ValueError, PowerError, units.UnitError, units.netlist.NetlistError) as error:
        print(f"power-breakdown: FAIL: {error}")
        return 1

    # Show the classes
    for fields in rows:
        if fields[0] == "class":
            print(f"power-breakdown: {fields[2]:<14} {fields[3]:>7,} instances {float(fields[7]):9.3f} mW")
    print(f"power-breakdown: wrote {args.output}")
    print("power-breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
