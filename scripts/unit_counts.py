#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells, flops and area of each unit
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
LIBERTY_FLOP = re.compile(r"^\s*ff\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def default_liberty():
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    files = [name for name in files if "FAKE" not in name]
    for macro in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256"):
        files.append(os.path.join(library, macro + ".lib"))
    return files


def read_liberty(paths):
    area = {}
    flops = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell not in area:
                    area[cell] = float(match.group(1))
                elif LIBERTY_FLOP.match(line):
                    flops.add(cell)
    return area, flops


def unit_of(instance, depth):
    # The unit is the path down to the depth-th instance named u_*, or to the
    # deepest one above it
    parts = instance.lstrip("\\").split(".")
    unit = "(top)"
    found = 0
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            unit = ".".join(parts[: index + 1])
            found += 1
            if found == depth:
                break
    return unit


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area by unit of a flat netlist whose names keep the unit path.")
    parser.add_argument("netlist", help="flat gate netlist (.v)")
    parser.add_argument("--liberty", action="append", help="Liberty file for areas (default: ASAP7 at SS and the SRAM macros)")
    parser.add_argument("--depth", type=int, default=1, help="instance levels named u_* that make a unit (1)")
    options = parser.parse_args()

    area, flops = read_liberty(options.liberty or default_liberty())

    units = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
    unknown = set()
    with open(options.netlist) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance = match.groups()
            if master not in area:
                unknown.add(master)
                continue
            unit = units[unit_of(instance, options.depth)]
            if master.startswith("fakeram"):
                unit["macros"] += 1
                unit["macro_area"] += area[master]
            else:
                unit["cells"] += 1
                unit["flops"] += master in flops
                unit["area"] += area[master]

    if unknown:
        print(f"FAIL masters without a Liberty area: {', '.join(sorted(unknown))}")
        return 1
    if not units:
        print(f"FAIL no instances found in {options.netlist}")
        return 2

    columns = ("cells", "flops", "area", "macros", "macro_area")
    total = dict.fromkeys(columns, 0)
    print(f"{'unit':40} {'cells':>8} {'flops':>8} {'cell um2':>10} {'macros':>6} {'macro um2':>10}")
    for name in sorted(units) + ["total"]:
        figures = total if name == "total" else units[name]
        print(f"{name:40} {figures['cells']:8d} {figures['flops']:8d} {figures['area']:10.1f} "
              f"{figures['macros']:6d} {figures['macro_area']:10.1f}")
        if name != "total":
            for key in columns:
                total[key] += figures[key]
    return 0


if __name__ == "__main__":
    sys.exit(main())
