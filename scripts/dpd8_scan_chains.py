"""Scan chains of the eight-lane derivative, flattened from its two levels"""

import argparse
import re
import sys
import time

import netlist
import scan_chains

BLOCK = "dpd_lane_tile"
TILES = 8


def escaped(name):
    """A name as a Verilog identifier"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Writer:
    """Flat netlist of the top with every tile's cells in place of its instance"""

    def __init__(self, top, block):
        self.top = top
        self.block = block
        self.wires = set()
        self.lines = []
        self.port_bits = {bit for port in top.ports for bit in top.bits(port)}

    def top_bit(self, bit):
        """A bit of the top as the flat netlist names it"""
        if bit.startswith("1'b"):
            return bit
        if bit in self.port_bits:
            found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
            return f"{escaped(found.group(1))}[{found.group(2)}]" if found else escaped(bit)
        self.wires.add(bit)
        return escaped(bit)

    def inner_bit(self, prefix, bit, ports):
        """A bit of a tile as the flat netlist names it, with the tile's ports on the top's nets"""
        if bit.startswith("1'b"):
            return bit
        if bit in ports:
            return ports[bit]
        name = f"{prefix}/{bit}"
        self.wires.add(name)
        return escaped(name)

    def connection(self, bits):
        if len(bits) == 1:
            return bits[0]
        return "{" + ", ".join(bits) + "}"

    def instance(self, cell, name, pins):
        text = ", ".join(f".{pin}({self.connection(bits)})" for pin, bits in pins.items())
        self.lines.append(f"  {cell} {escaped(name)}({text});")

    def flatten(self):
        block_ports = {port: self.block.bits(port) for port in self.block.ports}
        tiles = 0
        for instance in self.top.instances:
            if instance.cell != BLOCK:
                self.instance(instance.cell, instance.name,
                              {pin: [self.top_bit(bit) for bit in bits] for pin, bits in instance.connections.items()})
                continue

            # Put each port bit of the tile on the net of the top that the instance connects
            tiles += 1
            ports = {}
            for port, bits in block_ports.items():
                connected = instance.connections.get(port)
                if connected is None or len(connected) != len(bits):
                    raise netlist.NetlistError(f"{instance.name}: the port {port} of {BLOCK} is connected to "
                                               f"{0 if connected is None else len(connected)} bits, not {len(bits)}")
                for inner, outer in zip(bits, connected):
                    ports[inner] = self.top_bit(outer)
            extra = set(instance.connections) - set(block_ports)
            if extra:
                raise netlist.NetlistError(f"{instance.name}: {BLOCK} has no port {sorted(extra)[0]}")
            for inner in self.block.instances:
                self.instance(inner.cell, f"{instance.name}/{inner.name}",
                              {pin: [self.inner_bit(instance.name, bit, ports) for bit in bits]
                               for pin, bits in inner.connections.items()})
            for left, right in self.block.assigns:
                self.lines.append(f"  assign {self.inner_bit(instance.name, left, ports)} = "
                                  f"{self.inner_bit(instance.name, right, ports)};")
        for left, right in self.top.assigns:
            self.lines.append(f"  assign {self.top_bit(left)} = {self.top_bit(right)};")
        return tiles

    def write(self, path, sources):
        with open(path, "w") as handle:
            handle.write(f"// Flat netlist of {sources[0]} with {sources[1]} in place of each {BLOCK}\n")
            handle.write("// Written by scripts/dpd8_scan_chains.py for one run and not kept\n\n")
            handle.write(f"module {self.top.name} ({', '.join(escaped(port) for port in self.top.ports)});\n")
            for port in self.top.ports:
                declared = self.top.ranges.get(port)
                width = f"[{declared[0]}:{declared[1]}] " if declared else ""
                handle.write(f"  {self.top.directions[port]} {width}{escaped(port)};\n")
            for wire in sorted(self.wires):
                handle.write(f"  wire {escaped(wire)};\n")
            handle.write("\n".join(self.lines))
            handle.write("\nendmodule\n")


def read_module(path, name):
    start = time.time()
    modules = netlist.parse_verilog(path)
    if name not in modules:
        raise netlist.NetlistError(f"{path} holds no module {name}")
    module = modules[name]
    print(f"scan-shift: {path}: {len(module.instances):,} instances of {name} read in {time.time() - start:.1f} s",
          flush=True)
    return module


def segments(chains):
    """Stages of each chain in the top and in its tile, and the tile that it passes"""
    figures = []
    for chain in chains:
        tiles = []
        inside = 0
        for stage in chain["stages"]:
            found = re.match(r"(.*g_lane\[(\d+)\]\.u_lane)/", stage.name)
            if found:
                inside += 1
                if int(found.group(2)) not in tiles:
                    tiles.append(int(found.group(2)))
        figures.append((len(chain["stages"]) - inside, inside, tiles))
    return figures


def command_check(args):
    try:
        # Flatten the two levels
        top = read_module(args.top_netlist, args.top)
        block = read_module(args.tile_netlist, BLOCK)
        writer = Writer(top, block)
        tiles = writer.flatten()
        if tiles != TILES:
            raise netlist.NetlistError(f"{args.top_netlist} holds {tiles} instances of {BLOCK}, not {TILES}")
        writer.write(args.flat, [args.top_netlist, args.tile_netlist])
        print(f"scan-shift: wrote {args.flat}, {tiles} tiles of {len(block.instances):,} instances in place", flush=True)

        # Trace the chains of the flat netlist
        flat = scan_chains.load(args.flat)
        chains = scan_chains.trace(flat)
        faults = scan_chains.check_structure(flat, chains, None)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan-shift: FAIL: {error}")
        return 1

    # Each chain K runs through the top's segment K and then tile K alone
    figures = segments(chains)
    lengths = []
    for chain, (outside, inside, passed) in zip(chains, figures):
        index = chain["index"]
        print(f"scan-shift: chain {index}: {outside + inside} flops, {outside} in the top and {inside} in "
              f"{'tile ' + ', '.join(map(str, passed)) if passed else 'no tile'}", flush=True)
        if chain["fault"]:
            continue
        lengths.append(outside + inside)
        if passed != [index]:
            faults.append(f"chain {index} passes tiles {passed or 'none'}, not tile {index} alone")
    if len(chains) != TILES:
        faults.append(f"the top has {len(chains)} chains, not {TILES}")
    if lengths and max(lengths) - min(lengths) > args.spread:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {args.spread}")
    if faults:
        for fault in faults:
            print(f"scan-shift: {fault}")
        print(f"scan-shift: FAIL, {len(faults)} faults in the chains and clock gates")
        return 1

    # Write the test bench, the netlist for the kit's models and the file list
    options = argparse.Namespace(compare=80, high=["rst_n", "apb_presetn", "test_mode", "scan_en"], clock="clk",
                                 scan_in="scan_in", scan_out="scan_out")
    try:
        scan_chains.write_testbench(args.testbench, flat, chains, args.flat, options)
        scan_chains.write_model_netlist(args.flat, args.model_netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan-shift: FAIL: {error}")
        return 1
    with open(args.file_list, "w") as handle:
        for path in args.model + [args.model_netlist, args.testbench]:
            handle.write(path + "\n")
    print(f"scan-shift: chains traced, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops", flush=True)
    return 0


def read_recipe(path):
    recipe = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 2:
                recipe[words[0]] = words[1]
            elif words:
                raise netlist.NetlistError(f"{path}: unparsed line: {line.strip()}")
    for key in ("level", "action", "chain", "stage"):
        if key not in recipe:
            raise netlist.NetlistError(f"{path}: no {key}")
    if recipe["level"] not in ("top", "tile"):
        raise netlist.NetlistError(f"{path}: the level is {recipe['level']}, not top or tile")
    return recipe


def command_mutate(args):
    """Copy both netlists and spoil one of them by a recipe"""
    try:
        recipe = read_recipe(args.recipe)
        level = recipe["level"]
        source = args.top_netlist if level == "top" else args.tile_netlist
        module = read_module(source, args.top if level == "top" else BLOCK)
        chain_index = int(recipe["chain"])
        stage = int(recipe["stage"])

        # Trace the segment of the level: a chain of the top up to its tile, or the tile's own chain
        # A segment ends at the tile or at the tile's scan_out, which the trace reports as a fault of its own.
        if level == "top":
            chains = scan_chains.trace(module)
        else:
            chains = scan_chains.trace(module, "scan_in", "scan_out")
        if not 0 <= chain_index < len(chains):
            raise netlist.NetlistError(f"{source} has no chain {chain_index}")
        stages = chains[chain_index]["stages"]
        if not 1 <= stage < len(stages):
            raise netlist.NetlistError(f"chain {chain_index} of {source} has no stage {stage} and one after it")
        with netlist.open_text(source) as handle:
            lines = handle.read().split("\n")
        first = stages[stage - 1]
        second = stages[stage]
        action = recipe["action"]
        if action == "break":
            scan_chains.replace_pin(lines, second, "SI", "1'b0")
            change = f"scan input of {second.name} tied low"
        elif action == "swap":
            first_net = scan_chains.replace_pin(lines, first, "SI", "@")
            second_net = scan_chains.replace_pin(lines, second, "SI", first_net)
            scan_chains.replace_pin(lines, first, "SI", second_net)
            change = f"scan inputs of {first.name} and {second.name} swapped"
        elif action == "scan-enable":
            scan_chains.replace_pin(lines, first, "SE", "1'b0")
            change = f"scan enable of {first.name} tied low"
        elif action == "unstitch" and level == "top":
            tiles = [instance for instance in module.instances
                     if instance.cell == BLOCK and re.search(rf"g_lane\[{chain_index}\]", instance.name)]
            if len(tiles) != 1:
                raise netlist.NetlistError(f"{source} has no tile of lane {chain_index}")
            scan_chains.replace_pin(lines, tiles[0], "scan_in", "1'b0")
            change = f"scan input of {tiles[0].name} tied low, as the RTL has it"
        else:
            raise netlist.NetlistError(f"{args.recipe}: unknown action {action} at the {level}")
        outputs = {"top": args.top_output, "tile": args.tile_output}
        with open(outputs[level], "w") as handle:
            handle.write("\n".join(lines))
        other = "tile" if level == "top" else "top"
        with netlist.open_text(args.tile_netlist if other == "tile" else args.top_netlist) as handle:
            text = handle.read()
        with open(outputs[other], "w") as handle:
            handle.write(text)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"scan-shift: FAIL: {error}")
        return 1
    print(f"scan-shift: wrote {outputs[level]}, chain {chain_index} of the {level}: {change}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace and test the scan chains of the derivative's two levels")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="flatten the two levels, trace the chains and write a shift test bench")
    check.add_argument("top_netlist")
    check.add_argument("tile_netlist")
    check.add_argument("--top", default="almach_dpd8")
    check.add_argument("--flat", required=True, help="flat netlist to write")
    check.add_argument("--testbench", required=True)
    check.add_argument("--model-netlist", required=True)
    check.add_argument("--file-list", required=True)
    check.add_argument("--model", action="append", default=[], help="cell or macro model file (repeatable)")
    check.add_argument("--spread", type=int, default=1, help="largest difference of chain lengths")

    mutate = commands.add_parser("mutate", help="copy both netlists with one chain segment spoiled")
    mutate.add_argument("top_netlist")
    mutate.add_argument("tile_netlist")
    mutate.add_argument("--top", default="almach_dpd8")
    mutate.add_argument("--recipe", required=True)
    mutate.add_argument("--top-output", required=True)
    mutate.add_argument("--tile-output", required=True)

    args = parser.parse_args()
    if args.command == "check":
        return command_check(args)
    return command_mutate(args)


if __name__ == "__main__":
    sys.exit(main())
