#!/usr/bin/env python3
"""Tile timing model from the port budgets"""
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# The port budgets come from the tile's sign-off configuration: the functional mode's input_pct and output_pct of
# each [[timing.port]] entry, the first entry that names a port binding, as the sign-off reads them. Each is the share
# of the period taken outside the tile.
MODE = "func"

# Corners of the kit
CORNERS = {
    "ss": {"voltage": 0.63, "temperature": 100.0},
    "tt": {"voltage": 0.70, "temperature": 0.0},
    "ff": {"voltage": 0.77, "temperature": 25.0},
}

INPUT_CAPACITANCE = 1.0
CLOCK_CAPACITANCE = 2.0
OUTPUT_TRANSITION = 20.0


def read_pins(lef, macro):
    """Signal pins of the macro, in order, as (name, direction)"""
    pins = []
    inside = False
    name = None
    direction = None
    use = "SIGNAL"
    for line in lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and name:
            direction = words[1]
        elif words[0] == "USE" and name:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if use == "SIGNAL":
                if direction not in ("INPUT", "OUTPUT"):
                    raise ValueError(f"pin {name} has direction {direction}")
                pins.append((name, direction))
            name = None
    if not pins:
        raise ValueError(f"no signal pins of {macro} in {lef}")
    return pins


def group_ports(pins):
    """Ports as (port, direction, bits), where bits is None for a single pin"""
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(port, [direction, []])
        if entry[0] != direction:
            raise ValueError(f"port {port} has pins of both directions")
        if bit is not None:
            entry[1].append(bit)
    return [(port, direction, sorted(bits) if bits else None) for port, (direction, bits) in ports.items()]


def scalar(value):
    return f'values("{value:.2f}");'


def timing_group(kind, value, early=False):
    lines = ["      timing() {", '        related_pin : "clk";', f"        timing_type : {kind};"]
    if early:
        lines.append("        sdf_cond : \"1'b1\";")
    if kind.endswith("_edge"):
        lines += [f"        cell_rise(scalar) {{ {scalar(value)} }}",
                  f"        cell_fall(scalar) {{ {scalar(value)} }}",
                  f"        rise_transition(scalar) {{ {scalar(OUTPUT_TRANSITION)} }}",
                  f"        fall_transition(scalar) {{ {scalar(OUTPUT_TRANSITION)} }}"]
    else:
        lines += [f"        rise_constraint(scalar) {{ {scalar(value)} }}",
                  f"        fall_constraint(scalar) {{ {scalar(value)} }}"]
    lines.append("      }")
    return lines


def read_budgets(path):
    """[(patterns, input share, output share)] of the functional mode's port entries, in order"""
    entries = []
    for entry in tomllib.loads(path.read_text()).get("timing", {}).get("port", []):
        if MODE not in entry.get("modes", [MODE]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        shares = [entry[key][1] / 100.0 if key in entry else None for key in ("input_pct", "output_pct")]
        if any(share is not None for share in shares):
            entries.append((names, *shares))
    if not entries:
        raise ValueError(f"{path} has no port budget of mode {MODE}")
    return entries


def port_share(budgets, port, direction):
    """Share of the period outside the tile for a port, from the first entry that names it"""
    index = 0 if direction == "INPUT" else 1
    for names, *shares in budgets:
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            if shares[index] is None:
                raise ValueError(f"the first budget that names {port} gives no {('input', 'output')[index]} share")
            return shares[index]
    raise ValueError(f"no port budget names {port}")


def pin_body(port, direction, period, insertion, share):
    """Attributes and arcs of one pin against the tile's clock pin"""
    if direction == "INPUT":
        lines = ["      direction : input;", f"      capacitance : {INPUT_CAPACITANCE:.2f};", "      max_transition : 320;"]
        lines += timing_group("setup_rising", (1 - share) * period - insertion)
        lines += timing_group("hold_rising", insertion)
        return lines
    lines = ["      direction : output;", "      max_capacitance : 46;"]
    lines += timing_group("rising_edge", insertion + (1 - share) * period)
    lines += timing_group("rising_edge", insertion, early=True)
    return lines


def clock_pin(insertion):
    lines = ['    pin("clk") {', "      direction : input;", "      clock : true;",
             f"      capacitance : {CLOCK_CAPACITANCE:.2f};", "      max_transition : 320;"]
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
                  f"        cell_rise(scalar) {{ {scalar(insertion)} }}",
                  f"        cell_fall(scalar) {{ {scalar(insertion)} }}", "      }"]
    lines.append("    }")
    return lines


def write_model(ports, budgets, cell, corner, period, insertion, area, header):
    settings = CORNERS[corner]
    lines = []
    if header:
        lines.append(f"/* {header} */")
    lines += [f"library ({cell}_{corner}) {{",
              "  delay_model : table_lookup;",
              "  capacitive_load_unit (1,fF);",
              "  leakage_power_unit : 1pW;",
              '  current_unit : "1mA";',
              '  pulling_resistance_unit : "1kohm";',
              '  time_unit : "1ps";',
              '  voltage_unit : "1V";',
              "  input_threshold_pct_rise : 50;",
              "  input_threshold_pct_fall : 50;",
              "  output_threshold_pct_rise : 50;",
              "  output_threshold_pct_fall : 50;",
              "  slew_lower_threshold_pct_rise : 10;",
              "  slew_lower_threshold_pct_fall : 10;",
              "  slew_upper_threshold_pct_rise : 90;",
              "  slew_upper_threshold_pct_fall : 90;",
              "  nom_process : 1.0;",
              f"  nom_temperature : {settings['temperature']:.1f};",
              f"  nom_voltage : {settings['voltage']:.2f};",
              f'  voltage_map("VDD", {settings["voltage"]:.2f});',
              '  voltage_map("VSS", 0.00);']
    for port, direction, bits in ports:
        if bits:
            lines += [f'  type ("{port}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {len(bits)};", f"    bit_from : {bits[-1]};", f"    bit_to : {bits[0]};", "  }"]
    lines += [f'  cell ("{cell}") {{', f"    area : {area:.3f};", "    is_macro_cell : true;",
              '    pg_pin("VDD") {', "      pg_type : primary_power;", '      voltage_name : "VDD";', "    }",
              '    pg_pin("VSS") {', "      pg_type : primary_ground;", '      voltage_name : "VSS";', "    }"]
    lines += clock_pin(insertion)
    for port, direction, bits in ports:
        if port == "clk":
            continue
        if bits:
            lines += [f'    bus("{port}") {{', f"      bus_type : {port};",
                      f"      direction : {direction.lower()};"]
            for bit in reversed(bits):
                lines.append(f'    pin("{port}[{bit}]") {{')
                lines += pin_body(port, direction, period, insertion, port_share(budgets, port, direction))
                lines.append("    }")
            lines.append("    }")
        else:
            lines.append(f'    pin("{port}") {{')
            lines += pin_body(port, direction, period, insertion, port_share(budgets, port, direction))
            lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the tile's timing model from its port budgets")
    parser.add_argument("--lef", required=True, type=Path, help="abstract of the tile")
    parser.add_argument("--budgets", required=True, type=Path, help="the tile's port budgets, as the sign-off reads them")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--period", required=True, type=float, help="clock period in ps")
    parser.add_argument("--insertion", required=True, type=float, help="clock insertion delay in ps")
    parser.add_argument("--header", default="")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Read the pins and the outline from the abstract
    try:
        pins = read_pins(args.lef, args.cell)
        ports = group_ports(pins)
        budgets = read_budgets(args.budgets)
        for port, direction, _ in ports:
            if port != "clk":
                port_share(budgets, port, direction)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"budget_model: FAIL, {error}")
        return 1
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", args.lef.read_text())
    if not size or not any(port == "clk" for port, _, _ in ports):
        print(f"budget_model: FAIL, {args.lef} has no SIZE or no clk pin")
        return 1
    area = float(size.group(1)) * float(size.group(2))

    args.output.write_text(write_model(ports, budgets, args.cell, args.corner, args.period, args.insertion, area, args.header))
    inputs = sum(1 for _, direction in pins if direction == "INPUT")
    print(f"budget_model: PASS, wrote {args.output}, {inputs} input and {len(pins) - inputs} output pins, "
          f"{args.period:.3f} ps, insertion {args.insertion:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
