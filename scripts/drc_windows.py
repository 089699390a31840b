# ============================================================================
# drc_windows.py : windows of the die that sampled DRC runs checked
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db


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
            extents.append((layout.get_info(index).to_s(), str(region.bbox())))
    return tuple(sorted(extents))


def windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    return len(files), {signature(path) for path in files}


def main():
    parser = argparse.ArgumentParser(description="Count the windows that DRC runs checked")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        count, found = windows(folder)
        if len(found) != count:
            sys.exit(f"drc_windows: {folder} has {count} window files but {len(found)} distinct windows")
        print(f"{folder}: {count} windows, {len(found - union)} not in the runs above")
        union |= found
    print(f"distinct windows in all: {len(union)}")


if __name__ == "__main__":
    main()
