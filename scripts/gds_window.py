# ============================================================================
# gds_window.py : PNG of a small GDS window, chosen layers and markers
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0),
    "V6": (65, 0), "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0),
    "M9": (90, 0),
}

COLOURS = {
    "M4": 0x909090, "M5": 0x3070ff, "M6": 0xff2020, "M7": 0x20a020, "M8": 0xe0b000,
    "M9": 0xb050d0, "V4": 0x202020, "V5": 0x202020, "V6": 0x202020, "V7": 0x202020,
    "V8": 0x202020,
}


def read_markers(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                values = [float(value) for value in fields]
            except ValueError:
                sys.exit(f"gds_window: unparsed marker line: {line.strip()}")
            if len(values) == 2:
                x, y = values
                boxes.append(db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1))
            elif len(values) == 4:
                boxes.append(db.DBox(*values))
            else:
                sys.exit(f"gds_window: unparsed marker line: {line.strip()}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Picture of a GDS window")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layers", default="M5,M6,M8")
    parser.add_argument("--min-size", type=float, default=0.0,
                        help="leave out shapes narrower than this in both directions (um)")
    parser.add_argument("--markers", help="marker points (x y) or boxes (x0 y0 x1 y1) in um")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    if top is None:
        sys.exit(f"gds_window: {args.gds} has no single top cell")

    # Shapes of the window, flattened, into a scratch layout
    window = db.DBox(*args.box)
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("WINDOW")
    wanted = [name.strip() for name in args.layers.split(",") if name.strip()]
    targets = {}
    for name in wanted:
        if name not in LAYERS:
            sys.exit(f"gds_window: unknown layer {name}")
        number, datatype = LAYERS[name]
        source_index = source.find_layer(number, datatype)
        targets[name] = picture.layer(number, datatype)
        if source_index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(source_index, window))
        region.merged_semantics = False
        kept = 0
        for polygon in region.each():
            box = polygon.bbox().to_dtype(source.dbu)
            if min(box.width(), box.height()) >= args.min_size:
                cell.shapes(targets[name]).insert(polygon)
                kept += 1
        print(f"{name}: {kept} shapes")

    marker_index = None
    if args.markers:
        marker_index = picture.layer(999, 0)
        for box in read_markers(args.markers):
            cell.shapes(marker_index).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier()
    entries = [(name, f"{LAYERS[name][0]}/{LAYERS[name][1]}", COLOURS[name], 3) for name in wanted]
    if marker_index is not None:
        entries.append(("markers", "999/0", 0x000000, 1))
    for name, layer, colour, pattern in entries:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.width = 2
        view.insert_layer(view.end_layers(), props)

    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
