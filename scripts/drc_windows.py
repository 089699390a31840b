# ============================================================================
# drc_windows.py : windows of the die that sampled DRC runs checked
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

WINDOW_REACH = 20.0


def signature(path):
    # A window is known by the extent of its clipped shapes on every layer,
    # which the same window gives alike in every run.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"drc_windows: {path} has no single top cell with shapes")
    extents = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extents.append((layout.get_info(index).to_s(), str(region.bbox().to_dtype(layout.dbu))))
    return tuple(sorted(extents))


def windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    return len(files), {signature(path) for path in files}


def window_box(found):
    # Shapes that only touch a window, such as rails, reach past it, and a
    # layer with few shapes fills only part of it, so the window is taken as
    # the median edges of the layers no larger than WINDOW_REACH either way.
    boxes = [db.DBox.from_s(extent) for _layer, extent in found]
    clipped = [box for box in boxes if box.width() <= WINDOW_REACH and box.height() <= WINDOW_REACH]
    if not clipped:
        return db.DBox()
    edges = [sorted(getattr(box, side) for box in clipped) for side in ("left", "bottom", "right", "top")]
    return db.DBox(*(values[len(values) // 2] for values in edges))


def clock_wires(path):
    # Routed segments of the nets marked USE CLOCK, in DEF units, and whether
    # each net carries the trunk's non-default rule
    wires = []
    units = None
    with open(path) as handle:
        section = False
        net = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] == "NETS":
                section = True
                continue
            if not section:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            net.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(net)
                net = []
                if "USE CLOCK" not in text:
                    continue
                trunk = "NONDEFAULTRULE clock_trunk" in text
                for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+(?:\s+TAPERRULE\s+\S+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)", text):
                    points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment)
                    x0 = y0 = None
                    corners = []
                    for x, y in points:
                        x0 = x0 if x == "*" else int(x)
                        y0 = y0 if y == "*" else int(y)
                        corners.append((x0, y0))
                    for (xa, ya), (xb, yb) in zip(corners, corners[1:] or corners):
                        wires.append((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), trunk))
    if units is None or not wires:
        sys.exit(f"drc_windows: {path} has no UNITS line or no routed clock net")
    return units, wires


def main():
    parser = argparse.ArgumentParser(description="Count the windows that DRC runs checked")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--def", dest="def_file", help="final DEF, to count the windows that hold clock wiring")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        count, found = windows(folder)
        if len(found) != count:
            sys.exit(f"drc_windows: {folder} has {count} window files but {len(found)} distinct windows")
        print(f"{folder}: {count} windows, {len(found - union)} not in the runs above")
        union |= found
    print(f"distinct windows in all: {len(union)}")
    if args.def_file:
        units, wires = clock_wires(args.def_file)
        clock = trunk = 0
        for found in union:
            box = window_box(found)
            if box.empty():
                sys.exit("drc_windows: a window whose layers do not overlap")
            x0, y0, x1, y1 = (value * units for value in (box.left, box.bottom, box.right, box.top))
            hits = [wire for wire in wires if wire[0] <= x1 and wire[2] >= x0 and wire[1] <= y1 and wire[3] >= y0]
            clock += bool(hits)
            trunk += any(wire[4] for wire in hits)
        print(f"windows with clock wiring: {clock}, with the core clock trunk: {trunk}")


if __name__ == "__main__":
    main()
