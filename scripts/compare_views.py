#!/usr/bin/env python3
"""Port timing of a model against its block"""
# Usage: compare_views.py LABEL BLOCK MODEL TABLE
import sys
from pathlib import Path

# Tolerance of a figure
# The sign-off lets a rebuilt Liberty value differ from the committed one by 1% or 0.5 ps, whichever is larger. A
# port's slack through the model follows the one arc that times it, a clock-to-output delay at an output and a
# setup or hold constraint at an input, so each figure gets 1% of that arc, and at least 0.5 ps.
TOLERANCE_SHARE = 0.01
TOLERANCE_FLOOR_PS = 0.5

REASONS = {"clock": "clock source", "constant": "held by case analysis", "unconnected": "no load"}
NUMBERS = {"setup_arc", "hold_arc", "latency", "setup_unclocked_bound", "hold_unclocked_bound"}
SHOWN_FAILURES = 20


class ParseError(Exception):
    pass


def read_figures(path):
    """Ports of a figures file in their order, each a dict of its fields"""
    ports = {}
    ended = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"line {number} of {path}"
        if not line.strip() or line.startswith("#"):
            continue
        if ended is not None:
            raise ParseError(f"{where} follows the end line")
        words = line.split()
        if words[0] == "end":
            if len(words) != 2 or not words[1].isdigit() or int(words[1]) != len(ports):
                raise ParseError(f"{where} does not end {len(ports)} ports: {line}")
            ended = int(words[1])
            continue
        if words[0] != "port" or len(words) % 2:
            raise ParseError(f"cannot parse {where}: {line}")
        name = words[1]
        fields = dict(zip(words[2::2], words[3::2]))
        if len(fields) != (len(words) - 2) // 2 or name in ports:
            raise ParseError(f"{where} repeats a field or a port: {line}")
        try:
            for key, value in fields.items():
                if key == "direction":
                    if value not in ("input", "output"):
                        raise ValueError
                elif key in ("setup", "hold"):
                    fields[key] = None if value == "none" else float(value)
                elif key in NUMBERS:
                    fields[key] = float(value)
                elif key == "untimed":
                    if value not in REASONS and value != "unknown":
                        raise ValueError
                elif key == "missing":
                    if value != "1":
                        raise ValueError
                else:
                    raise ValueError
        except ValueError:
            raise ParseError(f"cannot parse {where}: {line}") from None
        if "direction" not in fields or ("missing" not in fields and not {"setup", "hold"} <= fields.keys()):
            raise ParseError(f"{where} lacks a direction, setup or hold: {line}")
        ports[name] = fields
    if ended is None:
        raise ParseError(f"{path} has no end line, so it may be cut short")
    if not ports:
        raise ParseError(f"{path} holds no ports")
    return ports


def compare(block, model):
    """Rows of the table, failures, worst differences, untimed ports and latency-free bounds"""
    rows, failures, notes = [], [], []
    worst = {"setup": None, "hold": None}
    untimed = {}
    for name, ours in block.items():
        theirs = model.get(name)
        if theirs is None:
            failures.append(f"{name} is missing from the model's figures")
            continue
        if "missing" in theirs:
            failures.append(f"{name} is not a pin of the model, or has the other direction")
            continue
        if theirs["direction"] != ours["direction"]:
            failures.append(f"{name} is an {ours['direction']} of the block but an {theirs['direction']} of the model")
            continue
        reason = ours.get("untimed")
        for check in ("setup", "hold"):
            expected, found = ours[check], theirs[check]
            label = f"{name} {check}"

            # Untimed in the block
            if expected is None:
                if reason in REASONS:
                    why = REASONS[reason]
                elif check == "hold" and ours["setup"] is not None:
                    why = "hold dropped by the constraints"
                else:
                    failures.append(f"{label}: the block times no path here, for no reason found")
                    continue
                if check == "setup":
                    untimed[name] = why
                if found is not None:
                    failures.append(f"{label}: {found:.2f} ps in the model, untimed in the block ({why})")
                rows.append((name, ours["direction"], check, "none", "", "none" if found is None else f"{found:.2f}",
                             "", "", why))
                continue
            if found is None:
                failures.append(f"{label}: {expected:.2f} ps in the block, untimed in the model")
                rows.append((name, ours["direction"], check, f"{expected:.2f}", "", "none", "", "", "FAIL"))
                continue

            # Timed in both
            # A bound that ends at a pin with no clock has no form in a model; the block's figure is then that of
            # its worst path to a register, and the set-aside bound is reported, and fails if it is not met.
            bound = ours.get(f"{check}_unclocked_bound")
            if bound is not None:
                notes.append(f"{name} {check}: its worst bound ends at a pin with no clock ({bound:.2f} ps in the "
                             f"block), which no timing model holds; compared on its worst path to a register")
                if bound < 0:
                    failures.append(f"{label}: the bound to a pin with no clock is missed in the block ({bound:.2f} ps)")
            latency = ours.get("latency", 0.0) if check == "setup" else 0.0
            if latency:
                notes.append(f"{name} has a bound that ignores clock latency, so the model's setup slack is larger "
                             f"by the capture clock's arrival of {latency:.2f} ps")
            arc = theirs.get(f"{check}_arc", 0.0)
            tolerance = max(TOLERANCE_FLOOR_PS, TOLERANCE_SHARE * abs(arc))
            difference = found - (expected + latency)
            verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{label}: {found:.2f} ps in the model, {expected + latency:.2f} ps expected, "
                                f"{difference:+.2f} ps beyond {tolerance:.2f} ps")
            if worst[check] is None or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, tolerance, name)
            rows.append((name, ours["direction"], check, f"{expected:.2f}", f"{latency:.2f}" if latency else "",
                         f"{found:.2f}", f"{difference:+.2f}", f"{tolerance:.2f}", verdict))
    for name in model:
        if name not in block:
            failures.append(f"{name} is in the model's figures but not a port of the block")
    return rows, failures, worst, untimed, notes


def main():
    if len(sys.argv) != 5:
        print("usage: compare_views.py LABEL BLOCK MODEL TABLE", file=sys.stderr)
        return 2
    label, block_path, model_path, table_path = sys.argv[1:]
    prefix = f"views: {label}:"

    # Read both sets of figures
    try:
        block = read_figures(block_path)
        model = read_figures(model_path)
    except (OSError, ParseError) as error:
        print(f"{prefix} FAIL, {error}")
        return 1

    rows, failures, worst, untimed, notes = compare(block, model)

    # Write the table of every port
    header = ("port", "direction", "check", "block_ps", "latency_ps", "model_ps", "difference_ps", "tolerance_ps",
              "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    Path(table_path).write_text("\n".join(lines) + "\n")

    # Report the figures
    timed = {check: sum(1 for row in rows if row[2] == check and row[6]) for check in ("setup", "hold")}
    print(f"{prefix} {len(block)} ports, {timed['setup']} setup and {timed['hold']} hold figures compared")
    if untimed:
        counts = {}
        for why in untimed.values():
            counts[why] = counts.get(why, 0) + 1
        print(f"{prefix} untimed in both: " + ", ".join(f"{why} {count}" for why, count in sorted(counts.items())))
    dropped = [row[0] for row in rows if row[2] == "hold" and row[8] == "hold dropped by the constraints"]
    if dropped:
        print(f"{prefix} hold dropped by the constraints at {' '.join(dropped)}")
    for note in notes:
        print(f"{prefix} {note}")
    for check in ("setup", "hold"):
        if worst[check]:
            difference, tolerance, name = worst[check]
            print(f"{prefix} worst {check} difference {difference:+.2f} ps at {name}, tolerance {tolerance:.2f} ps")
    for failure in failures[:SHOWN_FAILURES]:
        print(f"{prefix} FAIL {failure}")
    if len(failures) > SHOWN_FAILURES:
        print(f"{prefix} {len(failures) - SHOWN_FAILURES} more failures in {table_path}")
    if failures:
        print(f"{prefix} FAIL, {len(failures)} {'mismatch' if len(failures) == 1 else 'mismatches'}")
        return 1
    print(f"{prefix} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
