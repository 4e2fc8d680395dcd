#!/usr/bin/env python3
"""Spoiled hand-off view for the self-test of the hand-off check"""
# Usage: spoil_view.py KIND INPUT OUTPUT
# Kinds: lef-pin-moved (the first signal pin's first rectangle one track to the right), lef-size (the outline 1 um
# wider), gds-pin-label (the first pin label removed), netlist-port-dropped (the last port left out of the
# declarations), spef-net-dropped (the first net's parasitics left out), sdc-period (the first clock 10% slower)
import re
import sys
from pathlib import Path


def spoil_text(kind, text):
    if kind == "lef-pin-moved":
        match = re.search(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$", text.split("PIN VDD")[0], re.M)
        if not match:
            raise ValueError("no pin rectangle")
        moved = (f"{match.group(1)}{float(match.group(2)) + 0.144:g}{match.group(3)}"
                 f"{float(match.group(4)) + 0.144:g}{match.group(5)}")
        return text[:match.start()] + moved + text[match.end():]
    if kind == "lef-size":
        return re.sub(r"^(\s*SIZE )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) + 1:g}", text, count=1, flags=re.M)
    if kind == "netlist-port-dropped":
        declarations = list(re.finditer(r"^ (input|output) [^;]*;\n", text, re.M))
        if not declarations:
            raise ValueError("no port declaration")
        last = declarations[-1]
        name = last.group(0).split()[-1].rstrip(";")
        text = text[:last.start()] + text[last.end():]
        return re.sub(rf"(\(|,)\s*{re.escape(name)}\s*(,|\))", lambda m: m.group(1) if m.group(2) == "," else ")",
                      text, count=1)
    if kind == "spef-net-dropped":
        match = re.search(r"^\*D_NET .*?^\*END\n\n?", text, re.M | re.S)
        if not match:
            raise ValueError("no net")
        return text[:match.start()] + text[match.end():]
    if kind == "sdc-period":
        return re.sub(r"(create_clock .*?-period )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * 1.1:.3f}", text,
                      count=1)
    raise ValueError(f"no kind {kind}")


def main():
    if len(sys.argv) != 4:
        print("usage: spoil_view.py KIND INPUT OUTPUT", file=sys.stderr)
        return 2
    kind, source, output = sys.argv[1:]
    if kind == "gds-pin-label":
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(source)
        top = layout.top_cells()[0]
        for index in layout.layer_indexes():
            texts = list(top.shapes(index).each(kdb.Shapes.STexts))
            if texts:
                top.shapes(index).erase(texts[0])
                break
        else:
            raise SystemExit("spoil_view: no label in the GDS")
        layout.write(output)
    else:
        text = Path(source).read_text()
        spoiled = spoil_text(kind, text)
        if spoiled == text:
            print(f"spoil_view: {kind} changed nothing in {source}")
            return 1
        Path(output).write_text(spoiled)
    print(f"spoil_view: wrote {output}, {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
