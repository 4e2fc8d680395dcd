#!/usr/bin/env python3
"""Bad copy of a gate netlist"""

import argparse
import gzip
import re
import sys

DUALS = {
    "NAND": "NOR", "NOR": "NAND", "AND": "OR", "OR": "AND",
    "XNOR": "XOR", "XOR": "XNOR", "AOI": "OAI", "OAI": "AOI", "AO": "OA", "OA": "AO",
}
GATE_NAME = re.compile(r"^(NAND|NOR|AND|OR|XNOR|XOR|AOI|OAI|AO|OA)(\d+)(x\w+?)_(ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MAX_DEPTH = 8


class MutationError(Exception):
    pass


def read_recipe(path):
    action = None
    targets = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise MutationError(f"{path}:{number}: expected a key and one value, got '{line}'")
        key, value = words
        if key == "action":
            action = value
        elif key in ("register", "port"):
            targets.append((key, value))
        else:
            raise MutationError(f"{path}:{number}: unknown key '{key}'")
    if action == "swap" and len(targets) != 2:
        raise MutationError(f"{path}: the action swap needs two registers or ports")
    if action == "function" and len(targets) != 1:
        raise MutationError(f"{path}: the action function needs one register or port")
    if action not in ("swap", "function"):
        raise MutationError(f"{path}: the action must be swap or function, not {action}")
    return action, targets


def read_pins(paths):
    """Pin directions of each library cell"""
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
                    pin = None
    return cells


def read_netlist(path):
    """Statements of the netlist and the instances among them"""
    text = open(path).read()
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = dict(CONNECTION.findall(match.group(3)))
        instances[match.group(2).lstrip("\\").rstrip()] = (index, match.group(1), connections)
    return statements, instances


def find_register(instances, name):
    found = [instance for instance in instances if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise MutationError(f"{len(found)} instances match the register {name}")
    return found[0]


def set_connection(statements, index, pin, old, new):
    pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(pin), re.escape(old)))
    statements[index], count = pattern.subn(lambda match: f".{pin}({new})", statements[index], count=1)
    if count != 1:
        raise MutationError(f"pin {pin} on {old} not found in statement {index}")


def output_pin(instances, pins, net):
    """Instance and pin that drive a net"""
    for name, (index, cell, connections) in instances.items():
        for pin, connected in connections.items():
            if connected == net and pins.get(cell, {}).get(pin) == "output":
                return name, pin
    raise MutationError(f"nothing drives the net {net}")


def endpoint(instances, pins, target):
    """Instance, pin and net where a register takes its data or a port gets its value"""
    kind, name = target
    if kind == "register":
        instance = find_register(instances, name)
        net = instances[instance][2].get("D")
        if not net:
            raise MutationError(f"the register {instance} has no D pin")
        return instance, "D", net
    instance, pin = output_pin(instances, pins, name)
    return instance, pin, name


def swap(statements, instances, pins, targets):
    first, second = (endpoint(instances, pins, target) for target in targets)
    if first[2] == second[2]:
        raise MutationError(f"{first[0]} and {second[0]} share the net {first[2]}")
    set_connection(statements, instances[first[0]][0], first[1], first[2], second[2])
    set_connection(statements, instances[second[0]][0], second[1], second[2], first[2])
    print(f"mutate: swapped {first[2]} on {first[0]}/{first[1]} with {second[2]} on {second[0]}/{second[1]}")


def dual_cell(cell, pins):
    match = GATE_NAME.match(cell)
    if not match:
        return None
    family, inputs, size, suffix = match.groups()
    choices = []
    for name, name_pins in pins.items():
        other = GATE_NAME.match(name)
        if other and other.group(1) == DUALS[family] and other.group(2) == inputs and other.group(4) == suffix \
                and name_pins == pins[cell]:
            choices.append((other.group(3) != size, name))
    return min(choices)[1] if choices else None


def change_function(statements, instances, pins, target):
    drivers = {}
    for name, (index, cell, connections) in instances.items():
        for pin, net in connections.items():
            if pins.get(cell, {}).get(pin) == "output":
                drivers[net] = name
    net = endpoint(instances, pins, target)[2]

    # Walk back from the net to the nearest gate with a dual
    frontier = [net]
    seen = set()
    for _ in range(MAX_DEPTH):
        following = []
        for net in frontier:
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            index, cell, connections = instances[driver]
            if cell not in pins:
                raise MutationError(f"the libraries lack the cell {cell} of {driver}")
            dual = dual_cell(cell, pins)
            if dual:
                statement = statements[index]
                statements[index] = statement.replace(cell, dual, 1)
                print(f"mutate: {driver} before {target[0]} {target[1]} changed from {cell} to {dual}")
                return
            # Stop at flops, clock gates and macros, whose scan and clock inputs the check holds still
            if "CLK" in pins[cell] or "clk" in pins[cell]:
                continue
            following.extend(connections[pin] for pin in sorted(connections) if pins[cell].get(pin) == "input")
        frontier = following
    raise MutationError(f"no gate with a dual within {MAX_DEPTH} levels before {target[0]} {target[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        action, targets = read_recipe(args.recipe)
        print(f"mutate: reading {args.netlist}")
        statements, instances = read_netlist(args.netlist)
        pins = read_pins(args.liberty)
        print(f"mutate: {len(instances)} instances, applying {action} from {args.recipe}")
        if action == "swap":
            swap(statements, instances, pins, targets)
        else:
            change_function(statements, instances, pins, targets[0])
    except (MutationError, OSError) as error:
        print(f"mutate: FAIL, {error}")
        return 1

    with open(args.output, "w") as output:
        output.write(";".join(statements))
    print(f"mutate: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
