"""Cells and area of each unit"""

import argparse
import hashlib
import os
import sys
import time

import units


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def measure(path, lanes, cells):
    """Cells, registers, cell area, SRAMs and SRAM area of each row"""
    start = time.time()
    print(f"unit-table: reading {path}", flush=True)
    design = units.design_from_verilog(path, cells)
    owner, how = units.ownership(design)
    print(f"unit-table: {len(design.masters):,} instances in {time.time() - start:.1f} s, "
          f"{how['named']:,} by name, {how['loads']:,} by their loads, {how['drivers']:,} by their drivers, "
          f"{how['shared']:,} shared", flush=True)

    rows = {key: {"cells": 0, "registers": 0, "area": 0.0, "srams": 0, "sram_area": 0.0}
            for key in units.row_keys(lanes)}
    for name, key in owner.items():
        if key not in rows:
            raise units.UnitError(f"{path}: instance {name} falls in {key}, which has no row at {lanes} lanes")
        cell = cells[design.masters[name]]
        row = rows[key]
        if cell.macro:
            if cell.width is None:
                raise units.UnitError(f"macro {cell.name} has no size in the LEF files")
            row["srams"] += 1
            row["sram_area"] += cell.width * cell.height
        else:
            if cell.area is None:
                raise units.UnitError(f"cell {cell.name} has no area in the Liberty files")
            row["cells"] += 1
            row["area"] += cell.area
            row["registers"] += cell.register
    found = sum(1 for key in rows if key.startswith("lane_") and rows[key]["cells"])
    if found != lanes:
        raise units.UnitError(f"{path}: cells in {found} lanes, expected {lanes}")
    return rows


def total(rows):
    return {field: sum(row[field] for row in rows.values()) for field in next(iter(rows.values()))}


def table(columns, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(columns):
        cells = []
        for position, (text, width) in enumerate(zip(row, widths)):
            cells.append(text.ljust(width) if position == 0 else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count cells and area of each unit of almach_dpd")
    parser.add_argument("--netlist", action="append", required=True, metavar="LANES:PATH",
                        help="a flat synthesized netlist and its lane count; the first gives the main columns")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--output", required=True, help="rst table to write")
    parser.add_argument("--target", default="make unit-table", help="the make target named in the table")
    args = parser.parse_args()

    try:
        netlists = []
        for item in args.netlist:
            lanes, path = item.split(":", 1)
            netlists.append((int(lanes), path))
        start = time.time()
        cells = units.read_liberty(args.libs.split())
        units.read_lef(args.lefs.split(), cells)
        print(f"unit-table: {len(cells)} cells of the kit read in {time.time() - start:.1f} s", flush=True)
        measured = [(lanes, path, measure(path, lanes, cells)) for lanes, path in netlists]
    except (OSError, ValueError, units.UnitError, units.netlist.NetlistError) as error:
        print(f"unit-table: FAIL: {error}")
        return 1

    # Write the table
    main_lanes, main_path, main_rows = measured[0]
    others = measured[1:]
    header = ["Unit", f"Cells, {main_lanes} lanes", "Registers", "Cell area (um²)", "SRAMs", "SRAM area (um²)"]
    for lanes, _, _ in others:
        header += [f"Cells, {lanes} lanes", "Cell area (um²)"]
    keys = units.row_keys(max(lanes for lanes, _, _ in measured))
    columns = [header]
    for key in keys + ["total"]:
        row = total(main_rows) if key == "total" else main_rows.get(key)
        line = ["Total" if key == "total" else units.title(key)]
        if row is None:
            line += ["", "", "", "", ""]
        else:
            line += [f"{row['cells']:,}", f"{row['registers']:,}", f"{row['area']:,.0f}",
                     f"{row['srams']}" if row["srams"] else "", f"{row['sram_area']:,.0f}" if row["srams"] else ""]
        for _, _, rows in others:
            other = total(rows) if key == "total" else rows.get(key)
            line += ["", ""] if other is None else [f"{other['cells']:,}", f"{other['area']:,.0f}"]
        columns.append(line)
    widths = [max(len(row[index]) for row in columns) for index in range(len(header))]
    sources = " and ".join(f"{shown(path)} (sha256 {digest(path)}, {lanes} lanes)" for lanes, path, _ in measured)
    text = [f".. Generated by {args.target} from {sources}; do not edit.", ""]
    text += table(columns, widths)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    # Show the figures
    for lanes, path, rows in measured:
        whole = total(rows)
        lane_cells = [rows[units.lane_key(index)]["cells"] for index in range(lanes)]
        print(f"unit-table: {lanes} lanes: {whole['cells']:,} cells, {whole['registers']:,} registers, "
              f"{whole['area']:,.1f} um² of cells, {whole['srams']} SRAMs of {whole['sram_area']:,.1f} um², "
              f"lanes of {min(lane_cells):,} to {max(lane_cells):,} cells")
    print(f"unit-table: wrote {args.output}")
    print("unit-table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
