#!/usr/bin/env python3
"""Spoiled timing model for the read-back self-test"""
# Usage: spoil_liberty.py VIEWS CORNER RECIPE OUTPUT
# A recipe line is one of: use CORNER, scale PIN RELATED_PIN FACTOR, drop PIN, untime PIN, expect PORT.
import os
import re
import sys
from pathlib import Path

TABLES = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{")
VALUES = re.compile(r"\bvalues\s*\([^)]*\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def find_pin(text, pin):
    match = re.search(r'^[ \t]*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.MULTILINE)
    if not match:
        raise ValueError(f"no pin {pin}")
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    """Spans of the timing groups between start and end"""
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[start:end]):
        opening = start + match.start()
        spans.append((opening, group_end(text, opening)))
    return spans


def scale(text, pin, related, factor):
    start, end = find_pin(text, pin)
    pieces, last, changed = [], 0, 0
    for opening, closing in timing_groups(text, start, end):
        group = text[opening:closing]
        if not re.search(r'related_pin\s*:\s*"' + re.escape(related) + '"', group):
            continue
        scaled, cursor = [], 0
        for table in TABLES.finditer(group):
            table_end = group_end(group, table.start())
            body = VALUES.sub(lambda values: NUMBER.sub(lambda number: f"{float(number.group()) * factor:.3f}",
                                                        values.group()), group[table.end():table_end])
            scaled += [group[cursor:table.end()], body]
            cursor = table_end
            changed += 1
        scaled.append(group[cursor:])
        pieces += [text[last:opening], "".join(scaled)]
        last = closing
    if not changed:
        raise ValueError(f"no delay or constraint table of {pin} from {related}")
    pieces.append(text[last:])
    return "".join(pieces)


def untime(text, pin):
    start, end = find_pin(text, pin)
    spans = timing_groups(text, start, end)
    if not spans:
        raise ValueError(f"{pin} has no timing groups")
    for opening, closing in reversed(spans):
        text = text[:opening] + text[closing:]
    return text


def drop(text, pin):
    start, end = find_pin(text, pin)
    return text[:start] + text[end:]


def main():
    if len(sys.argv) != 5:
        print("usage: spoil_liberty.py VIEWS CORNER RECIPE OUTPUT", file=sys.stderr)
        return 2
    views, corner, recipe, output = sys.argv[1:]
    steps = []
    for line in Path(recipe).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            steps.append(words)

    # Start from the model of the corner, or of the one the recipe uses instead
    for words in steps:
        if words[0] == "use":
            corner = words[1]
    source = Path(views) / f"{os.environ.get('SPOIL_PREFIX', 'almach_dpd')}_{corner}.lib"
    text = source.read_text()

    # Apply the changes
    try:
        for words in steps:
            if words[0] == "scale" and len(words) == 4:
                text = scale(text, words[1], words[2], float(words[3]))
            elif words[0] == "drop" and len(words) == 2:
                text = drop(text, words[1])
            elif words[0] == "untime" and len(words) == 2:
                text = untime(text, words[1])
            elif words[0] in ("use", "expect") and len(words) == 2:
                continue
            else:
                raise ValueError(f"cannot read the step: {' '.join(words)}")
            print(f"spoil_liberty: {' '.join(words)}")
    except ValueError as error:
        print(f"spoil_liberty: FAIL, {recipe}: {error}")
        return 1
    Path(output).write_text(text)
    print(f"spoil_liberty: wrote {output} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
