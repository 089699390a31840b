#!/usr/bin/env python3
# ============================================================================
# clock_picture.py : core clock trunk, taps, gates and leaves
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import LEF_FILES, cell_box, label_macro, note_generator, read_def, read_lef, save_view  # noqa: E402

# Kind of a clock cell by its name, with its marker size in um and colour
KINDS = [
    ("trunk", re.compile(r"^clock_(root|spine|node)"), 3.0, 0x111111),
    ("pad", re.compile(r"^clock_pad_"), 1.6, 0xFF7F0E),
    ("tap", re.compile(r"^clock_tap_"), 3.0, 0xD62728),
    ("leaf", re.compile(r"^clock_leaf_"), 0.9, 0x1F77B4),
    ("macro clock", re.compile(r"^macro_clock_buffer_"), 3.0, 0x9467BD),
]
GATE_COLOR = 0x2CA02C
WIRE_COLOR = 0x555555
MACRO_COLOR = 0x1A1A60
TEXT_COLOR = 0x000000


def fail(message):
    sys.exit(f"clock_picture: {message}")


def kind_of(name, master):
    for kind, pattern, size, color in KINDS:
        if pattern.match(name):
            return kind
    if master.startswith("ICG"):
        return "gate"
    return None


def main():
    parser = argparse.ArgumentParser(description="Picture of the core clock structure of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set"), "platforms", "asap7", "lef")
    sizes, outputs, blocks = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    units, die, components, straps, nets = read_def(arguments.def_file)

    kinds = {}
    for name, (master, *_rest) in components.items():
        kind = kind_of(name, master)
        if kind:
            kinds[name] = kind
    counts = collections.Counter(kinds.values())
    if not counts["trunk"] or not counts["tap"]:
        fail(f"{arguments.def_file}: no trunk or no taps (names clock_root, clock_spine*, clock_node*, clock_tap_*)")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = (round(value * units) for value in sizes[master])
        return cell_box(x, y, orient, width, height).center()

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock")
    macro_layer = layout.layer(1, 0)
    wire_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    die_layer = layout.layer(4, 0)
    legend = [kind for kind, *_rest in KINDS if counts[kind]] + (["gate"] if counts["gate"] else [])
    layers = {kind: layout.layer(10 + index, 0) for index, kind in enumerate(legend)}
    colors = {kind: color for kind, _pattern, _size, color in KINDS}
    colors["gate"] = GATE_COLOR
    marker = {kind: size for kind, _pattern, size, _color in KINDS}
    marker["gate"] = 2.0

    # Macros
    generator = db.TextGenerator.default_generator()
    for name, (master, x, y, orient) in components.items():
        if master not in blocks:
            continue
        width, height = (round(value * units) for value in sizes[master])
        box = cell_box(x, y, orient, width, height)
        top.shapes(macro_layer).insert(box)
        label_macro(layout, top, text_layer, box, name, die)

    # Wires from each driver of the structure to its loads above the leaves,
    # drawn straight
    wires = 0
    for net in nets:
        members = [(component, pin) for component, pin in net if component in kinds]
        drivers = [component for component, pin in members if pin in outputs[components[component][0]]]
        if len(drivers) != 1 or kinds[drivers[0]] in ("leaf",):
            continue
        start = centre(drivers[0])
        for component, pin in members:
            if component == drivers[0] or kinds[component] == "leaf":
                continue
            end = centre(component)
            top.shapes(wire_layer).insert(db.Path([start, db.Point(end.x, start.y), end], round(0.4 * units)))
            wires += 1

    # Cells of the structure
    for name, kind in kinds.items():
        point = centre(name)
        half = round(marker[kind] * units / 2)
        top.shapes(layers[kind]).insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))
    top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Legend right of the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    swatch = die_height // 40
    left = die[2] + die_width // 40
    for row, kind in enumerate(legend):
        y = die[3] - (row + 1) * swatch * 2
        top.shapes(layers[kind]).insert(db.Box(left, y, left + swatch, y + swatch))
        region = generator.text(f"{kind}  {counts[kind]:,}".upper(), layout.dbu, swatch * layout.dbu * 0.8)
        top.shapes(text_layer).insert(region.moved(db.Vector(left + swatch * 3 // 2, y + swatch // 10)))
    title = f"{os.path.basename(arguments.def_file)}, core clock structure".upper()
    region = generator.text(title, layout.dbu, swatch * layout.dbu)
    top.shapes(text_layer).insert(region.moved(db.Vector(die[0], die[3] + swatch)))

    # Render
    styles = [(macro_layer, MACRO_COLOR, True, 2), (wire_layer, WIRE_COLOR, False, 1)]
    styles += [(layers[kind], colors[kind], False, 1) for kind in ["leaf", "pad", "gate", "macro clock", "tap", "trunk"]
               if kind in layers]
    styles += [(die_layer, MACRO_COLOR, True, 1), (text_layer, TEXT_COLOR, False, 1)]
    save_view(layout, top, styles, arguments.png, arguments.width)
    note_generator(arguments.png, f"Generated by scripts/clock_picture.py from {os.path.basename(arguments.def_file)}")
    print(f"clock_picture: wrote {arguments.png}, {wires} wires, "
          + ", ".join(f"{kind} {counts[kind]}" for kind in legend))


if __name__ == "__main__":
    main()
