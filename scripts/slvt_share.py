#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# ASAP7 masters end in _R, _L, _SL or _SRAM after the row height
CELL_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical cells carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_masters(path):
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if match:
                yield match.group(1)


def def_masters(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    yield match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent (35)")
    options = parser.parse_args()

    reader = def_masters if options.design.endswith(".def") else verilog_masters
    flavours = Counter()
    for master in reader(options.design):
        match = CELL_MASTER.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no standard cells found in {options.design}")
        return 2

    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, SRAM {flavours['SRAM']}")
    if share > options.limit:
        print(f"FAIL SLVT share {share:.1f}% is above {options.limit:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% (limit {options.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
