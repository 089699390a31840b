#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : placed cells by unit, macros and straps
# ============================================================================

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef",
             "fakeram_256x128.lef", "fakeram7_64x256.lef"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STRAP_LAYERS = {"M5", "M8", "M9"}

PALETTE = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2,
           0xBCBD22, 0x17BECF, 0xAEC7E8, 0xFFBB78, 0x98DF8A]
SMALL_SHARE = 0.001
SMALL_COLOR = 0x7F7F7F
CLOCK_COLOR = 0x222222
LOOSE_COLOR = 0xBAB0AC
MACRO_COLOR = 0x1A1A60
STRAP_COLOR = 0xEBEBEB
TEXT_COLOR = 0x000000


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


# ----------------------------------------------------------------------------
# LEF: sizes and pin directions
# ----------------------------------------------------------------------------
def read_lef(paths):
    sizes, outputs, blocks = {}, collections.defaultdict(set), set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, outputs, blocks


# ----------------------------------------------------------------------------
# DEF: die, components, straps and connections
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = die = None
    components = {}
    straps = []
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or "PLACED" not in statement and "FIXED" not in statement:
                    fail(f"{path}:{number}: component without a place: {' '.join(statement[:4])}")
                place = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                components[plain(statement[1])] = (statement[2], int(statement[place + 2]),
                                                   int(statement[place + 3]), statement[place + 5])
                statement = []
            elif section == "SPECIALNETS":
                straps.extend(strap_shapes(words))
            else:
                if words[0] == "-":
                    nets.append([])
                    routing = False
                if words[0] in ("+", "NEW") or "ROUTED" in words:
                    routing = True
                if not routing:
                    for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        nets[-1].append((plain(first), plain(second)))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    if not components:
        fail(f"{path}: no placed components")
    return units, die, components, straps, nets


def strap_shapes(words):
    shapes = []
    for index, word in enumerate(words):
        if word not in ("ROUTED", "NEW") or index + 2 >= len(words):
            continue
        layer, width = words[index + 1], int(words[index + 2])
        if layer not in STRAP_LAYERS or width == 0:
            continue
        points = []
        cursor = index + 3
        while cursor < len(words) and len(points) < 2:
            if words[cursor] == "(":
                x, y = words[cursor + 1], words[cursor + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                cursor += 4
            else:
                cursor += 1
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            half = width // 2
            shapes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of_name(name):
    if "." not in name:
        return None
    return name.split(".", 1)[0]


def assign_units(components, nets, outputs):
    unit = {}
    for name, (master, *_rest) in components.items():
        if PHYSICAL_ONLY.match(master):
            continue
        unit[name] = unit_of_name(name)

    # Drivers and loads of every net
    driver_of, loads_of = {}, {}
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            if pin in outputs[components[instance][0]]:
                driver_of[index] = instance
            else:
                loads_of.setdefault(index, []).append((instance, pin))
    inputs_of = collections.defaultdict(list)
    output_nets = collections.defaultdict(list)
    for index, loads in loads_of.items():
        for instance, pin in loads:
            inputs_of[instance].append((index, pin))
    for index, instance in driver_of.items():
        output_nets[instance].append(index)

    # Clock tree: buffers and inverters traced back from every clock pin
    clock = set()
    frontier = [index for instance in unit for index, pin in inputs_of[instance] if pin in ("CLK", "clk")]
    while frontier:
        index = frontier.pop()
        instance = driver_of.get(index)
        if instance is None or instance in clock or unit.get(instance) is not None:
            continue
        if not re.match(r"^(BUF|INV)", components[instance][0]):
            continue
        clock.add(instance)
        frontier.extend(net for net, pin in inputs_of[instance])
    for instance in clock:
        unit[instance] = "clock tree"

    # A cell without a unit in its name takes the unit that most of its
    # loads have, level by level back from the named registers and macros,
    # and then the unit of its drivers.
    for direction in ("back", "forward"):
        while True:
            votes = collections.defaultdict(collections.Counter)
            for instance, owner in unit.items():
                if owner is None or owner == "clock tree":
                    continue
                if direction == "back":
                    neighbours = [driver_of.get(index) for index, pin in inputs_of[instance]]
                else:
                    neighbours = [load for index in output_nets[instance] for load, pin in loads_of.get(index, [])]
                for neighbour in neighbours:
                    if neighbour in unit and unit[neighbour] is None:
                        votes[neighbour][owner] += 1
            if not votes:
                break
            for instance, counter in votes.items():
                unit[instance] = counter.most_common(1)[0][0]
    return unit


# ----------------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------------
def macro_label(name):
    pair = re.match(r"u_xbar\.g_pair\[(\d+)\]\.u_pair\.u_(\w+)\.", name)
    if pair:
        return [f"PAIR {pair.group(1)}", pair.group(2).upper()]
    rows = re.match(r"u_check_store\.g_rows\[(\d+)\]", name)
    if rows:
        return ["CHECK ROWS", rows.group(1)]
    decoder = re.match(r"g_decoder\[(\d+)\]\..*u_messages", name)
    if decoder:
        return ["MESSAGES", f"DECODER {decoder.group(1)}"]
    return [name.split(".")[0].upper()]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def label_macro(layout, top, text_layer, box, name, die):
    # Tall narrow macros get their label turned upright
    units = round(1.0 / layout.dbu)
    lines = macro_label(name)
    generator = db.TextGenerator.default_generator()
    upright = box.height() > 4 * box.width()
    across = box.height() if upright else box.width()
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


def save_view(layout, top, styles, png, width):
    # styles: (layer, colour, hollow, line width) in drawing order
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, color, hollow, line in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    bounds = top.dbbox()
    margin = bounds.width() * 0.01
    view.zoom_box(bounds.enlarged(margin, margin))
    height = round(width * (bounds.height() + 2 * margin) / (bounds.width() + 2 * margin))
    view.save_image(png, width, height)


def note_generator(path, text):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path}: not a PNG file")
    end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"tEXt" + b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def cell_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set"), "platforms", "asap7", "lef")
    sizes, outputs, blocks = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    units, die, components, straps, nets = read_def(arguments.def_file)
    unknown = sorted({master for master, *_rest in components.values() if master not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {', '.join(unknown[:5])}")
    macros = [name for name, (master, *_rest) in components.items() if master in blocks]
    if not macros:
        fail(f"{arguments.def_file}: no macro placed")
    unit = assign_units(components, nets, outputs)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    counts = collections.Counter(owner or "no unit" for name, owner in unit.items()
                                 if components[name][0] not in blocks)

    # Units under a thousandth of the cells share one colour and legend row
    total = sum(counts.values())
    small = sorted(owner for owner in counts if owner not in ("clock tree", "no unit")
                   and counts[owner] < SMALL_SHARE * total)
    named = sorted(owner for owner in counts if owner not in ("clock tree", "no unit") and owner not in small)
    if small:
        merged = ", ".join(small)
        counts[merged] = sum(counts.pop(owner) for owner in small)
        for name, owner in unit.items():
            if owner in small:
                unit[name] = merged
    colors = {owner: PALETTE[index % len(PALETTE)] for index, owner in enumerate(named)}
    if small:
        colors[merged] = SMALL_COLOR
        named.append(merged)
    colors["clock tree"] = CLOCK_COLOR
    colors["no unit"] = LOOSE_COLOR
    legend = named + [owner for owner in ("clock tree", "no unit") if counts[owner]]
    layers = {owner: layout.layer(index + 10, 0) for index, owner in enumerate(legend)}
    strap_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    die_layer = layout.layer(4, 0)

    # Power straps
    for shape in straps:
        top.shapes(strap_layer).insert(db.Box(*shape))

    # Cells and macros
    for name, (master, x, y, orient) in components.items():
        width, height = (round(value * units) for value in sizes[master])
        if master in blocks:
            box = cell_box(x, y, orient, width, height)
            top.shapes(macro_layer).insert(box)
            label_macro(layout, top, text_layer, box, name, die)
            continue
        if name not in unit:
            continue
        top.shapes(layers[unit[name] or "no unit"]).insert(cell_box(x, y, orient, width, height))
    top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Legend right of the die
    generator = db.TextGenerator.default_generator()
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    swatch = die_height // 40
    left = die[2] + die_width // 40
    for row, owner in enumerate(legend):
        y = die[3] - (row + 1) * swatch * 2
        top.shapes(layers[owner]).insert(db.Box(left, y, left + swatch, y + swatch))
        text = f"{owner}  {counts[owner]:,}".upper()
        region = generator.text(text, layout.dbu, swatch * layout.dbu * 0.8)
        top.shapes(text_layer).insert(region.moved(db.Vector(left + swatch * 3 // 2, y + swatch // 10)))
    title = f"{os.path.basename(arguments.def_file)}, {total:,} cells".upper()
    region = generator.text(title, layout.dbu, swatch * layout.dbu)
    top.shapes(text_layer).insert(region.moved(db.Vector(die[0], die[3] + swatch)))

    # Render
    styles = [(strap_layer, STRAP_COLOR, False, 1)]
    styles += [(layers[owner], colors[owner], False, 1) for owner in legend]
    styles += [(macro_layer, MACRO_COLOR, True, 2), (die_layer, MACRO_COLOR, True, 1), (text_layer, TEXT_COLOR, False, 1)]
    save_view(layout, top, styles, arguments.png, arguments.width)
    note_generator(arguments.png, f"Generated by scripts/floorplan_picture.py from {os.path.basename(arguments.def_file)}")
    print(f"floorplan_picture: wrote {arguments.png}, {len(macros)} macros, "
          + ", ".join(f"{owner} {counts[owner]}" for owner in legend))


if __name__ == "__main__":
    main()
