#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers, as odb edits
# ============================================================================
"""Write the edits that take the changed registers' cones into a layout.

The patched netlist is read flat. From the D pin of each register named in
the register list, the cone is followed back through combinational cells to
register and macro outputs and to input ports. The Tcl written for the layout
tool creates each cone cell and net under a new name, joins the cone's leaves
to the nets that the same register, macro or port drives in the layout, and
moves each changed register's D pin onto its new cone. Gate and net names of
two syntheses don't match, so nothing but leaves and registers is looked up
by name.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w,\s]+);", re.M)


def read_lef_pins(paths):
    """Pin directions and the sequential flag of every cell in the LEF files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"pins": {}, "block": False}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[macro]["block"] = True
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """u_regfile.received_q[3]$_SDFF_PP0_ -> u_regfile.received_q"""
    return re.sub(r"(\[\d+\])?\$.*$", "", name)


def tcl_brace(text):
    if "{" in text or "}" in text:
        sys.exit(f"eco_cones: name with a brace: {text}")
    return "{" + text + "}"


def read_netlist(path, cells):
    """Input ports, instances and the driver of each net of a flat netlist."""
    with open(path) as handle:
        text = handle.read()

    inputs = set()
    for direction, _, msb, lsb, names in PORT.findall(text):
        for name in names.replace(",", " ").split():
            if direction != "input":
                continue
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    instances = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in cells:
            sys.exit(f"eco_cones: no LEF for {master} ({plain(name)}) in {path}")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                sys.exit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                driver[net] = (name, pin)
    return inputs, instances, driver


def freed_cells(path, cells, wanted):
    """Cells of a layout's netlist that feed only the changed registers' D pins."""
    _, instances, _ = read_netlist(path, cells)
    outputs = set()
    for line in open(path):
        match = re.match(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([\w,\s]+);", line)
        if match:
            for name in match.group(4).replace(",", " ").split():
                if match.group(1):
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(name)
    loads = defaultdict(int)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"][pin] == "INPUT":
                loads[net] += 1
    for net in outputs:
        loads[net] += 1

    def outputs_of(name):
        master, pins = instances[name]
        return [net for pin, net in pins.items() if cells[master]["pins"][pin] == "OUTPUT"]

    def removable(name):
        master, pins = instances[name]
        if cells[master]["block"] or "CLK" in cells[master]["pins"]:
            return False
        nets = outputs_of(name)
        return bool(nets) and all(loads[net] == 0 for net in nets)

    idle = {name for name in instances if removable(name)}
    drivers = {}
    for name in instances:
        for net in outputs_of(name):
            drivers[net] = name
    pending = []
    for name, (master, pins) in instances.items():
        if ("CLK" in cells[master]["pins"] and not cells[master]["block"]
                and register_base(name) in wanted and "D" in pins):
            loads[pins["D"]] -= 1
            pending.append(drivers.get(pins["D"]))
    freed = set()
    while pending:
        name = pending.pop()
        if name is None or name in freed or name in idle or not removable(name):
            continue
        freed.add(name)
        master, pins = instances[name]
        for pin, net in pins.items():
            if cells[master]["pins"][pin] == "INPUT":
                loads[net] -= 1
                pending.append(drivers.get(net))
    return freed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", help="final netlist of the start layout, for the count of cells the ECO frees")
    args = parser.parse_args()

    cells = read_lef_pins(args.lefs)
    inputs, instances, driver = read_netlist(args.netlist, cells)

    def sequential(master):
        pins = cells[master]["pins"]
        return cells[master]["block"] or "CLK" in pins

    # Changed registers
    with open(args.registers) as handle:
        wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    registers = sorted(name for name, (master, _) in instances.items()
                       if sequential(master) and register_base(name) in wanted)
    found = {register_base(name) for name in registers}
    for base in wanted:
        if base not in found:
            sys.exit(f"eco_cones: no register {base} in {args.netlist}")

    # Cones, back to registers, macros and input ports
    cone = set()
    leaves = {}
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            source, pin = driver[net]
            master, pins = instances[source]
            if sequential(master):
                leaves[net] = ("cell", source, pin)
                continue
            cone.add(source)
            for other_pin, other_net in pins.items():
                if cells[master]["pins"][other_pin] == "INPUT":
                    pending.append(other_net)
        elif net in inputs:
            leaves[net] = ("port", net, None)
        else:
            sys.exit(f"eco_cones: net {net} in a cone has no driver")

    # Edits
    def new_net(net):
        return "eco_" + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_")

    lines = [
        "# Generated by scripts/eco_cones.py from " + args.netlist + "; do not edit",
        "set eco_block [ord::get_db_block]",
        "set eco_db [ord::get_db]",
        "set eco_new_cells {}",
        "set eco_registers {}",
        "",
    ]
    lines.append("# Leaves of the cones")
    for net, (kind, owner, pin) in sorted(leaves.items()):
        if kind == "port":
            lines.append(f"set eco_net({net}) [eco_port_net {tcl_brace(owner)}]")
        else:
            lines.append(f"set eco_net({net}) [eco_output_net {tcl_brace(owner)} {pin}]")
    lines.append("")
    lines.append("# Nets inside the cones")
    inner = sorted({net for name in cone for pin, net in instances[name][1].items()} - set(leaves))
    for net in inner:
        lines.append(f"set eco_net({net}) [eco_create_net {new_net(net)}]")
    lines.append("")
    lines.append("# Cells of the cones")
    for name in sorted(cone):
        master, pins = instances[name]
        connections = " ".join(f"{pin} {tcl_brace(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_create_cell {master} {new_net(name)} {{{connections}}}")
    lines.append("")
    lines.append("# Changed registers onto their new cones")
    for name in registers:
        lines.append(f"eco_move_input {tcl_brace(name)} D $eco_net({instances[name][1]['D']})")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cone:
        masters[instances[name][0]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"eco_cones: {len(registers)} registers of {len(wanted)} names, "
                     f"{len(cone)} cone cells, {len(inner)} cone nets, {len(leaves)} leaves "
                     f"({sum(1 for kind, _, _ in leaves.values() if kind == 'port')} ports)\n")
        if args.start:
            freed = freed_cells(args.start, cells, wanted)
            handle.write(f"eco_cones: {len(freed)} cells of {args.start} feed only the changed registers\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f"  {count:6d} {master}\n")


if __name__ == "__main__":
    main()
