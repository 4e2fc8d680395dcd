"""Scan chains of a stitched netlist"""

import argparse
import re
import sys
import time

import netlist

PASS_CELLS = ("BUF", "HB")
INVERT_CELLS = ("INV", "CKINV")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")


class Nets:
    """Nets of a flat module, with the pins on each"""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    self.pins.setdefault(self.find(bits[0]), []).append((instance, pin))
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            if right_root.startswith("1'b"):
                left_root, right_root = right_root, left_root
            self.parent[right_root] = left_root

    def net_of(self, instance, pin):
        bits = instance.connections.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])


def scan_output(instance):
    """Output pin of a scan flop and whether it inverts"""
    if "QN" in instance.connections:
        return "QN", True
    if "Q" in instance.connections:
        return "Q", False
    return None, False


def follow(nets, start, outputs):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
    targets = []
    seen = {start}
    frontier = [(start, False)]
    while frontier:
        net, inverted = frontier.pop()
        for bit in nets.ports.get(net, []):
            if bit in outputs:
                targets.append((("port", bit), inverted))
        for instance, pin in nets.pins.get(net, []):
            cell = instance.cell
            if pin == "SI" and SCAN_FLOP.match(cell):
                targets.append((("flop", instance), inverted))
            elif pin == "A" and cell.startswith(PASS_CELLS + INVERT_CELLS):
                after = nets.net_of(instance, "Y")
                if after is not None and after not in seen:
                    seen.add(after)
                    frontier.append((after, inverted != cell.startswith(INVERT_CELLS)))
    return targets


def trace(module, scan_in="scan_in", scan_out="scan_out"):
    """Chains from each scan input, with their stages, inversion and faults"""
    nets = Nets(module)
    inputs = module.bits(scan_in)[::-1]
    outputs = set(module.bits(scan_out))
    if module.directions.get(scan_in) != "input" or module.directions.get(scan_out) != "output":
        raise netlist.NetlistError(f"the top has no {scan_in} input and {scan_out} output")
    chains = []
    for index, bit in enumerate(inputs):
        stages = []
        inverted = False
        fault = None
        end = None
        on_chain = set()
        net = nets.find(bit)
        while True:
            targets = follow(nets, net, outputs)
            where = f"stage {len(stages)} ({stages[-1].name})" if stages else bit
            if not targets:
                fault = f"the chain stops after {where}, whose output reaches no scan input"
                break
            if len(targets) > 1:
                names = ", ".join(target[1].name if target[0] == "flop" else target[1] for target, _ in targets[:4])
                fault = f"the chain forks after {where} into {len(targets)} scan inputs: {names}"
                break
            (kind, target), step_inverted = targets[0]
            inverted = inverted != step_inverted
            if kind == "port":
                end = target
                break
            if target.name in on_chain:
                fault = f"the chain loops back to {target.name} after {where}"
                break
            on_chain.add(target.name)
            stages.append(target)
            pin, flop_inverts = scan_output(target)
            net = nets.net_of(target, pin) if pin else None
            if net is None:
                fault = f"stage {len(stages)} ({target.name}) has no connected output"
                break
            inverted = inverted != flop_inverts
        expected_end = f"{scan_out}[{index}]"
        if fault is None and end != expected_end:
            fault = f"the chain from {bit} ends at {end}, not at {expected_end}"
        chains.append({"index": index, "stages": stages, "inverted": inverted, "fault": fault})
    return chains


def load(path):
    start = time.time()
    modules = netlist.parse_verilog(path)
    top = netlist.top_module(modules)
    if any(instance.cell in modules for instance in top.instances):
        raise netlist.NetlistError(f"{path}: the netlist has a hierarchy, and only flat netlists are traced")
    print(f"scan-shift: {path}: {len(top.instances):,} instances of top {top.name} read in {time.time() - start:.1f} s", flush=True)
    return top


def read_listing(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "chain":
                lengths[int(words[1])] = int(words[2])
    if not lengths:
        raise netlist.NetlistError(f"{path}: no chain lines")
    return lengths


def check_structure(top, chains, listing):
    """Faults in the chains, in scan flop coverage and against the flow's listing"""
    faults = []
    for chain in chains:
        stages = chain["stages"]
        if chain["fault"]:
            faults.append(f"chain {chain['index']}: {chain['fault']}")
            print(f"scan-shift: chain {chain['index']}: broken after {len(stages)} stages", flush=True)
            continue
        print(f"scan-shift: chain {chain['index']}: {len(stages)} stages, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, {stages[0].name} to {stages[-1].name}",
              flush=True)
    on_chains = {stage.name for chain in chains for stage in chain["stages"]}
    scan_flops = [instance for instance in top.instances if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance for instance in top.instances if FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell)]
    left_out = [instance.name for instance in scan_flops if instance.name not in on_chains]
    print(f"scan-shift: {len(scan_flops):,} scan flops, {len(on_chains):,} on chains, {len(plain_flops)} flops without scan",
          flush=True)
    if not scan_flops:
        faults.append("the netlist has no scan flops")
    if left_out:
        faults.append(f"{len(left_out)} scan flops are on no chain, such as {', '.join(left_out[:3])}")
    faults += check_gates(top)
    if listing is not None:
        for chain in chains:
            expected = listing.get(chain["index"])
            found = len(chain["stages"])
            if not chain["fault"] and expected != found:
                faults.append(f"chain {chain['index']}: {found} stages, but the flow's listing has {expected}")
    return faults


def source_port(nets, net):
    """Port that drives a net through buffers and inverters, and whether it arrives inverted"""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if nets.ports.get(net):
            return nets.ports[net][0], inverted
        drivers = [instance for instance, pin in nets.pins.get(net, [])
                   if pin == "Y" and instance.cell.startswith(PASS_CELLS + INVERT_CELLS)]
        if len(drivers) != 1:
            return None, inverted
        inverted = inverted != drivers[0].cell.startswith(INVERT_CELLS)
        net = nets.net_of(drivers[0], "A")
        if net is None:
            return None, inverted
    return None, inverted


def reaches_macro(nets, net):
    """Whether a gated clock reaches a macro clock pin through buffers"""
    frontier = [net]
    seen = {net}
    while frontier:
        net = frontier.pop()
        for instance, pin in nets.pins.get(net, []):
            if pin == "clk" and instance.cell.startswith("fakeram"):
                return True
            if pin == "A" and instance.cell.startswith(PASS_CELLS):
                after = nets.net_of(instance, "Y")
                if after is not None and after not in seen:
                    seen.add(after)
                    frontier.append(after)
    return False


def check_gates(top, scan_enable="scan_en"):
    """Faults in the test enables of the clock gates, which must all come from the scan enable"""
    nets = Nets(top)
    gates = [instance for instance in top.instances if instance.cell.startswith("ICG")]
    faults = []
    macro_gates = 0
    for gate in gates:
        net = nets.net_of(gate, "SE")
        port, inverted = source_port(nets, net) if net is not None else (None, False)
        if port != scan_enable or inverted:
            faults.append(f"the clock gate {gate.name} takes its test enable from {port or net or 'nothing'}"
                          f"{' inverted' if inverted else ''}, not from {scan_enable}")
        clock = nets.net_of(gate, "GCLK")
        if clock is not None and reaches_macro(nets, clock):
            macro_gates += 1
    print(f"scan-shift: {len(gates)} clock gates, {macro_gates} of them in front of SRAMs, "
          f"{len(gates) - len(faults)} with the test enable on {scan_enable}", flush=True)
    return faults


TESTBENCH = """// Scan shift of {netlist}
// Written by scripts/scan_chains.py for one run and not kept

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

{declarations}

  {top} dut (
{connections}
  );

  // Shift clock, 10 ns
  always #5 {clock} = ~{clock};

  // Make the patterns
  // Each chain gets a walking one, then alternating bits, then a sequence of its own.
  logic [CHAINS-1:0] stream [CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 4969);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 16)
          stream[cycle][chain] = cycle == 3 + chain % 8;
        else if (cycle < 48)
          stream[cycle][chain] = cycle[0] ^ chain[0];
        else begin
          stream[cycle][chain] = lfsr[0];
          lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
        end
      end
    end
  end

  // Shift and compare
  // Every stage starts unknown, so a chain's output is unknown until its first bit arrives after LENGTH edges.
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      early[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("scan-shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    #0.001;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          if (!$isunknown({scan_out}[chain])) begin
            early[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end else if ({scan_out}[chain] !== (stream[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
      end
      {scan_in} = stream[cycle];
      if (cycle % 500 == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, CYCLES);
      @(negedge {clock});
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0)
        $display("scan-shift: chain %0d passes, %0d stages, %0d bits compared", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
      else
        $display("scan-shift: chain %0d fails, %0d stages, %0d wrong bits, %0d known before arrival, first at cycle %0d",
                 chain, LENGTH[chain], mismatches[chain], early[chain], first_bad[chain]);
    end
    if (mismatches.sum() + early.sum() == 0)
      $display("scan-shift: PASS");
    else begin
      $display("scan-shift: FAIL");
      $error("scan-shift: chains fail");
    end
    $finish;
  end

endmodule
"""


def write_testbench(path, top, chains, netlist_path, args):
    lengths = [len(chain["stages"]) for chain in chains]
    cycles = max(lengths) + args.compare
    declarations = []
    connections = []
    high = set(args.high)
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "'1" if port in high else "'0"
            declarations.append(f"  logic {vector}{port} = {value};")
        else:
            declarations.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    if args.clock not in top.ports:
        raise netlist.NetlistError(f"the top has no clock port {args.clock}")
    text = TESTBENCH.format(
        netlist=netlist_path, chains=len(chains), cycles=cycles,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join("1" if chain["inverted"] else "0" for chain in chains),
        declarations="\n".join(declarations), top=top.name, connections=",\n".join(connections),
        clock=args.clock, scan_in=args.scan_in, scan_out=args.scan_out)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scan-shift: wrote {path}, {cycles} cycles", flush=True)


def write_model_netlist(source, target):
    """Copy a netlist with every kit cell renamed to the flavor of the kit's models"""
    with netlist.open_text(source) as handle:
        text = handle.read()
    text, renamed = re.subn(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text)
    with open(target, "w") as handle:
        handle.write(f"// {source} with kit cells renamed to their RVT models, written by scripts/scan_chains.py\n")
        handle.write(text)
    print(f"scan-shift: wrote {target}, {renamed:,} cells renamed", flush=True)


def command_check(args):
    try:
        top = load(args.netlist)
        chains = trace(top, args.scan_in, args.scan_out)
        listing = read_listing(args.listing) if args.listing else None
        faults = check_structure(top, chains, listing)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan-shift: FAIL: {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"scan-shift: {fault}")
        print(f"scan-shift: FAIL, {len(faults)} faults in the chains and clock gates")
        return 1
    if args.testbench:
        write_testbench(args.testbench, top, chains, args.netlist, args)
        write_model_netlist(args.netlist, args.model_netlist)
        with open(args.file_list, "w") as handle:
            for path in args.model + [args.model_netlist, args.testbench]:
                handle.write(path + "\n")
        print(f"scan-shift: wrote {args.file_list}", flush=True)
    print(f"scan-shift: chains traced, {sum(len(chain['stages']) for chain in chains):,} stages in {len(chains)} chains")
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
    for key in ("action", "chain", "stage"):
        if key not in recipe:
            raise netlist.NetlistError(f"{path}: no {key}")
    return recipe


def replace_pin(lines, instance, pin, value):
    """Replace one pin's connection in the statement of an instance"""
    index = instance.line - 1
    pattern = re.compile(r"\.\s*" + pin + r"\s*\(([^()]*)\)")
    while index < len(lines):
        found = pattern.search(lines[index])
        if found:
            lines[index] = lines[index][:found.start(1)] + value + lines[index][found.end(1):]
            return found.group(1).strip()
        if ";" in lines[index]:
            break
        index += 1
    raise netlist.NetlistError(f"{instance.name} has no {pin} connection")


def command_mutate(args):
    try:
        recipe = read_recipe(args.recipe)
        top = load(args.netlist)
        chains = trace(top)
        chain = chains[int(recipe["chain"])]
        stage = int(recipe["stage"])
        stages = chain["stages"]
        if chain["fault"] or not 1 <= stage < len(stages):
            raise netlist.NetlistError(f"chain {recipe['chain']} has no stage {stage} and one after it")
        with netlist.open_text(args.netlist) as handle:
            lines = handle.read().split("\n")
        first = stages[stage - 1]
        second = stages[stage]
        action = recipe["action"]
        if action == "break":
            replace_pin(lines, second, "SI", "1'b0")
            change = f"scan input of {second.name} tied low"
        elif action == "swap":
            first_net = replace_pin(lines, first, "SI", "@")
            second_net = replace_pin(lines, second, "SI", first_net)
            replace_pin(lines, first, "SI", second_net)
            change = f"scan inputs of {first.name} and {second.name} swapped"
        elif action == "scan-enable":
            replace_pin(lines, first, "SE", "1'b0")
            change = f"scan enable of {first.name} tied low"
        elif action == "gate-enable":
            gates = [instance for instance in top.instances if instance.cell.startswith("ICG")]
            if not gates:
                raise netlist.NetlistError("the netlist has no clock gate")
            replace_pin(lines, gates[-1], "SE", "1'b0")
            change = f"test enable of the clock gate {gates[-1].name} tied low"
        else:
            raise netlist.NetlistError(f"{args.recipe}: unknown action {action}")
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
    except (OSError, netlist.NetlistError) as error:
        print(f"scan-shift: FAIL: {error}")
        return 1
    print(f"scan-shift: wrote {args.output}, chain {recipe['chain']}: {change}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace and test the scan chains of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="trace the chains and write a shift test bench")
    check.add_argument("netlist")
    check.add_argument("--listing", help="the flow's chain listing, whose lengths must match")
    check.add_argument("--testbench", help="test bench to write")
    check.add_argument("--model-netlist", help="netlist copy for the kit's models")
    check.add_argument("--file-list", help="simulation file list to write")
    check.add_argument("--model", action="append", default=[], help="cell or macro model file (repeatable)")
    check.add_argument("--clock", default="clk")
    check.add_argument("--high", action="append", default=["rst_n", "apb_presetn", "test_mode", "scan_en"],
                       help="input held high")
    check.add_argument("--scan-in", default="scan_in")
    check.add_argument("--scan-out", default="scan_out")
    check.add_argument("--compare", type=int, default=80, help="bits compared at least on each chain")

    mutate = commands.add_parser("mutate", help="write a copy of a netlist with one chain spoiled")
    mutate.add_argument("netlist")
    mutate.add_argument("output")
    mutate.add_argument("--recipe", required=True)

    args = parser.parse_args()
    if args.command == "check":
        if args.testbench and not (args.model_netlist and args.file_list):
            parser.error("--testbench needs --model-netlist and --file-list")
        return command_check(args)
    return command_mutate(args)


if __name__ == "__main__":
    sys.exit(main())
