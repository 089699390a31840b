#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock network power by kind of cell
# ============================================================================

import csv
import sys

KINDS = (
    ("trunk", ("clock_root", "clock_spine", "clock_node")),
    ("pads", ("clock_pad",)),
    ("taps", ("clock_tap",)),
    ("leaves", ("clock_leaf",)),
    ("macro buffers", ("macro_clock_buffer",)),
)


def kind_of(instance, cell):
    for kind, prefixes in KINDS:
        if instance.startswith(prefixes):
            return kind
    if cell.startswith("ICG"):
        return "gates"
    return None


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: clock_power.py POWER_INSTANCES_TSV")
    totals = {}
    counts = {}
    block = 0.0
    with open(argv[1]) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            sys.exit(f"clock_power: {argv[1]} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(rows, 2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"clock_power: {argv[1]}:{number}: unreadable power {row['total_w']!r}")
            block += power
            kind = kind_of(row["instance"], row["cell"])
            if kind is None:
                continue
            totals[kind] = totals.get(kind, 0.0) + power
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        sys.exit(f"clock_power: {argv[1]} holds no clock cell")
    print(f"{'kind':<14} {'cells':>7} {'mW':>8}")
    for kind in [name for name, _ in KINDS] + ["gates"]:
        print(f"{kind:<14} {counts.get(kind, 0):>7} {totals.get(kind, 0.0) * 1e3:>8.2f}")
    network = sum(totals.values())
    print(f"{'network':<14} {sum(counts.values()):>7} {network * 1e3:>8.2f}")
    print(f"{'cells listed':<14} {'':>7} {block * 1e3:>8.2f}")


if __name__ == "__main__":
    main(sys.argv)
