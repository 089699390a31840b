#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py : global-route usage map with the macros
# ============================================================================

import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import LEF_FILES, fail, macro_label, read_def, read_lef  # noqa: E402

# Usage bins in percent of the routing capacity, with their colours
BINS = [(0, 40, 0x2C7BB6), (40, 60, 0x7FCDBB), (60, 80, 0xFFFFBF),
        (80, 90, 0xFDAE61), (90, 100, 0xF46D43), (100, None, 0xA50026)]
MACRO_COLOR = 0x1A1A60
TEXT_COLOR = 0x000000


def read_usage(path, units):
    cells = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 5 or not header[0].startswith("x0"):
            fail(f"{path}: not a heat map dump (header {header})")
        for number, row in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                fail(f"{path}:{number}: unreadable row {row}")
            cells.append((round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units), value))
    if not cells:
        fail(f"{path}: no grid cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Global-route usage map of a layout")
    parser.add_argument("usage_csv")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set"), "platforms", "asap7", "lef")
    sizes, _outputs, blocks = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    units, die, components, _straps, _nets = read_def(arguments.def_file)
    cells = read_usage(arguments.usage_csv, units)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(index + 10, 0) for index in range(len(BINS))]
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    counts = [0] * len(BINS)

    # Grid cells by usage bin
    for x0, y0, x1, y1, value in cells:
        for index, (low, high, _color) in enumerate(BINS):
            if value >= low and (high is None or value < high):
                top.shapes(bin_layers[index]).insert(db.Box(x0, y0, x1, y1))
                counts[index] += 1
                break

    # Macros and their labels
    generator = db.TextGenerator.default_generator()
    for name, (master, x, y, orient) in components.items():
        if master not in blocks:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        top.shapes(macro_layer).insert(box)
        upright = box.height() > 4 * box.width()
        across = box.height() if upright else box.width()
        lines = macro_label(name)
        widest = max(generator.text(text, layout.dbu, 1.0).bbox().width() for text in lines)
        size = min(0.8 * across / widest, (die[3] - die[1]) / 60 * layout.dbu)
        for row, text in enumerate(lines):
            region = generator.text(text, layout.dbu, size)
            if upright:
                region.transform(db.Trans(db.Trans.R90))
            bounds = region.bbox()
            shift = round((len(lines) / 2 - row - 0.5) * 1.6 * size * units)
            offset = db.Vector(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
            offset += db.Vector(-shift, 0) if upright else db.Vector(0, shift)
            top.shapes(text_layer).insert(region.moved(offset))
    top.shapes(macro_layer).insert(db.Box(*die))

    # Legend right of the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    swatch = die_height // 40
    left = die[2] + die_width // 40
    for row, (low, high, _color) in enumerate(BINS):
        y = die[3] - (row + 1) * swatch * 2
        top.shapes(bin_layers[row]).insert(db.Box(left, y, left + swatch, y + swatch))
        label = f"{low} TO {high}%" if high is not None else f"{low}% AND OVER"
        region = generator.text(f"{label}  {100.0 * counts[row] / len(cells):.1f}% OF GCELLS", layout.dbu,
                                swatch * layout.dbu * 0.8)
        top.shapes(text_layer).insert(region.moved(db.Vector(left + swatch * 3 // 2, y + swatch // 10)))
    title = f"{os.path.basename(arguments.def_file)}, global route usage of M2 to M7".upper()
    region = generator.text(title, layout.dbu, swatch * layout.dbu)
    top.shapes(text_layer).insert(region.moved(db.Vector(die[0], die[3] + swatch)))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, color, False) for layer, (_low, _high, color) in zip(bin_layers, BINS)]
    styles += [(macro_layer, MACRO_COLOR, True), (text_layer, TEXT_COLOR, False)]
    for layer, color, hollow in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = MACRO_COLOR if hollow else color
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), properties)

    bounds = top.dbbox()
    margin = bounds.width() * 0.01
    view.zoom_box(bounds.enlarged(margin, margin))
    height = round(arguments.width * (bounds.height() + 2 * margin) / (bounds.width() + 2 * margin))
    view.save_image(arguments.png, arguments.width, height)
    print(f"congestion_picture: wrote {arguments.png}, {len(cells)} gcells, "
          + ", ".join(f"{low}%+ {count}" for (low, _high, _color), count in zip(BINS, counts)))


if __name__ == "__main__":
    main()
