"""Integration figure cases"""

from pathlib import Path

HERE = Path(__file__).parent
WIDTH = 40.0
HEIGHT = 20.0

# Pins of the small scan netlist: name, direction, layer, centre in um
PINS = [
    ("clk", "INPUT", "M5", 20.0, 0.0),
    ("rst_n", "INPUT", "M5", 20.192, 0.0),
    ("scan_en", "INPUT", "M5", 20.384, 0.0),
    ("test_mode", "INPUT", "M5", 20.576, 0.0),
    ("scan_in[0]", "INPUT", "M5", 20.768, 0.0),
    ("scan_in[1]", "INPUT", "M5", 20.96, 0.0),
    ("scan_out[0]", "OUTPUT", "M5", 21.152, 0.0),
    ("scan_out[1]", "OUTPUT", "M5", 21.344, 0.0),
    ("d", "INPUT", "M4", 0.0, 10.0),
    ("q", "OUTPUT", "M4", WIDTH, 10.0),
]
SUPPLIES = [("VDD", "POWER", (5.0, 25.0)), ("VSS", "GROUND", (15.0, 35.0))]


def shape(layer, x, y):
    if layer == "M5":
        return (x - 0.012, 0.0, x + 0.012, 0.084)
    if x == 0.0:
        return (0.0, y - 0.012, 0.084, y + 0.012)
    return (WIDTH - 0.084, y - 0.012, WIDTH, y + 0.012)


def write_lef(path):
    lines = [f"# Written by generate.py in this folder, case {path.stem}",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO small_chains", "  CLASS BLOCK ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, direction, layer, x, y in PINS:
        rect = " ".join(f"{value:g}" for value in shape(layer, x, y))
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect} ;", "    END", f"  END {name}"]
    for net, use, positions in SUPPLIES:
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += [f"        RECT  {x - 0.8:g} 1 {x + 0.8:g} 19 ;" for x in positions]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", "END small_chains", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# Write the pins as DEF, with one pin on another layer where the case asks
def write_def(path, moved=None):
    lines = [f"# Written by generate.py in this folder, case {path.stem}",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small_chains ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH * 1000:.0f} {HEIGHT * 1000:.0f} ) ;",
             f"PINS {len(PINS)} ;"]
    for name, direction, layer, x, y in PINS:
        lx, ly, ux, uy = (round(value * 1000) for value in shape(layer, x, y))
        cx, cy = (lx + ux) // 2, (ly + uy) // 2
        if name == moved:
            layer = "M6"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( {lx - cx} {ly - cy} ) ( {ux - cx} {uy - cy} ) + FIXED ( {cx} {cy} ) N ;"]
    lines += ["END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


write_lef(HERE / "small.lef")
write_def(HERE / "small.def")
write_def(HERE / "moved_pin.def", moved="scan_out[1]")
print("wrote small.lef, small.def and moved_pin.def")
