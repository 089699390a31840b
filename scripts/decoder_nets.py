#!/usr/bin/env python3
# ============================================================================
# decoder_nets.py : decoder clusters and the nets between them
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import LEF_FILES, PHYSICAL_ONLY, assign_units, fail, macro_label, read_def, read_lef  # noqa: E402

DECODER = re.compile(r"^g_decoder\[(\d+)\]$")
ITERATIONS = 50

# Scan links are stitched by location after the first placement and the
# clock and scan enable reach every flop, so none of them pulls a cluster.
IGNORED_PINS = {"CLK", "clk", "SI", "SE"}
IGNORED_PORTS = re.compile(r"^(scan_en|scan_in|scan_out|core_clk|ring_clk)")


# ----------------------------------------------------------------------------
# Two clusters by position
# ----------------------------------------------------------------------------
def two_means(points):
    # Start from the two end cells along the wider spread
    spread_x = max(x for x, y in points) - min(x for x, y in points)
    spread_y = max(y for x, y in points) - min(y for x, y in points)
    axis = 0 if spread_x >= spread_y else 1
    centres = [min(points, key=lambda point: point[axis]), max(points, key=lambda point: point[axis])]
    labels = [0] * len(points)
    for _ in range(ITERATIONS):
        changed = False
        for index, (x, y) in enumerate(points):
            distances = [(x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres]
            label = 0 if distances[0] <= distances[1] else 1
            if label != labels[index]:
                labels[index] = label
                changed = True
        for label in (0, 1):
            members = [point for point, own in zip(points, labels) if own == label]
            if not members:
                fail("a cluster lost every cell")
            centres[label] = (sum(x for x, y in members) / len(members), sum(y for x, y in members) / len(members))
        if not changed:
            break
    return labels, centres


def sub_block(name):
    match = re.match(r"g_decoder\[\d+\]\.g_used\.u_decoder\.(g_lane\[\d+\]|u_\w+)", name)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Decoder clusters and their nets in a placed DEF")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set"), "platforms", "asap7", "lef")
    sizes, outputs, blocks = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    units, die, components, straps, nets = read_def(arguments.def_file)
    unit = assign_units(components, nets, outputs)

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / units + width / 2, y / units + height / 2)

    # Cells of each decoder
    members = collections.defaultdict(list)
    for name, owner in unit.items():
        match = DECODER.match(owner or "")
        if match and components[name][0] not in blocks and not PHYSICAL_ONLY.match(components[name][0]):
            members[int(match.group(1))].append(name)
    if not members:
        fail(f"{arguments.def_file}: no decoder cells")

    # Owner of every cell: its decoder's cluster, its macro or its unit
    owner_of = {}
    cluster_centres = {}
    print(f"Decoder clusters of {os.path.basename(arguments.def_file)}")
    print()
    print(f"{'Cluster':<10} {'Cells':>7} {'Centre x':>9} {'Centre y':>9}  Registers by block")
    for decoder in sorted(members):
        names = members[decoder]
        labels, centres = two_means([centre(name) for name in names])

        # Name each cluster by its side of the other
        (x0, y0), (x1, y1) = centres
        if abs(x1 - x0) >= abs(y1 - y0):
            sides = ("west", "east") if x0 < x1 else ("east", "west")
        else:
            sides = ("south", "north") if y0 < y1 else ("north", "south")
        for name, label in zip(names, labels):
            owner_of[name] = f"d{decoder} {sides[label]}"
        for label in (0, 1):
            tag = f"d{decoder} {sides[label]}"
            cluster_centres[tag] = centres[label]
            count = sum(1 for own in labels if own == label)
            held = collections.Counter(sub_block(name) for name, own in zip(names, labels)
                                       if own == label and sub_block(name))
            lanes = sum(number for block, number in held.items() if block.startswith("g_lane"))
            others = ", ".join(f"{block} {number}" for block, number in sorted(held.items())
                               if not block.startswith("g_lane"))
            print(f"{tag:<10} {count:>7} {centres[label][0]:>9.1f} {centres[label][1]:>9.1f}  "
                  f"lanes {lanes}{', ' + others if others else ''}")
    for name, (master, *_rest) in components.items():
        if name in owner_of or PHYSICAL_ONLY.match(master):
            continue
        if master in blocks:
            owner_of[name] = " ".join(macro_label(name)).lower()
        else:
            owner_of[name] = unit.get(name) or "no unit"

    # Nets of each cluster by the owners they reach
    net_counts = collections.defaultdict(collections.Counter)
    far_pins = collections.defaultdict(lambda: collections.defaultdict(list))
    counted = 0
    for pins in nets:
        owners = collections.defaultdict(list)
        for instance, pin in pins:
            if instance == "PIN":
                if not IGNORED_PORTS.match(pin):
                    owners["port " + re.sub(r"\[\d+\]$", "", pin)].append(None)
                continue
            if pin in IGNORED_PINS or instance not in owner_of:
                continue
            owners[owner_of[instance]].append(instance)
        clusters = [owner for owner in owners if owner in cluster_centres]
        if not clusters:
            continue
        counted += 1
        for cluster in clusters:
            for other, instances in owners.items():
                if other != cluster:
                    net_counts[cluster][other] += 1
                    far_pins[cluster][other].extend(instance for instance in instances if instance)

    print()
    print("Nets from each cluster to other owners, with the mean place of the cells")
    print("they reach there (a macro by its centre; clock, scan and scan-enable pins")
    print("left out)")
    for cluster in sorted(net_counts):
        cx, cy = cluster_centres[cluster]
        print()
        print(f"{cluster} at ({cx:.0f}, {cy:.0f})")
        print(f"  {'Other end':<28} {'Nets':>6} {'x':>7} {'y':>7} {'Distance':>9}")
        for other, count in net_counts[cluster].most_common():
            instances = far_pins[cluster][other]
            if instances:
                places = [centre(instance) for instance in instances]
                ox = sum(x for x, y in places) / len(places)
                oy = sum(y for x, y in places) / len(places)
                place = f"{ox:>7.0f} {oy:>7.0f} {((ox - cx) ** 2 + (oy - cy) ** 2) ** 0.5:>9.0f}"
            else:
                place = f"{'-':>7} {'-':>7} {'-':>9}"
            print(f"  {other:<28} {count:>6} {place}")
    print()
    print(f"{counted} nets touch a decoder cluster")


if __name__ == "__main__":
    main()
