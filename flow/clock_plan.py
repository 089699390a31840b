#!/usr/bin/env python3
"""Plan of the core clock's balanced tree (specification, section 12.2).

The clock stage writes the taps, the macros and the delay model to a file of
plain lines; this script returns the tree's nodes and the predicted latency
of each tap. Lengths are in um and delays in ps, at the slow corner.

Input lines:
    param NAME VALUE
    root X Y
    macro X0 Y0 X1 Y1
    tap NAME X Y LEAVES GATED     (leaf buffers on the tap, and behind its
                                   largest gate copy; 0 for none)

Output lines, parents before their children:
    node NAME PARENT X Y DELAY      (PARENT is 'root' for the top node)
    tap NAME PARENT LATENCY         (latency from the root cell's output)
    spine LENGTH
    latest LATENCY

The taps are split in two along the longer side of their box, at the median,
and each half again, so that every node has up to four children, until a
group holds no more than hub_taps taps; its node then drives those taps
directly. Each node stands at the point where the latest of its children,
counting the repeated wire to it and the child's own delay below, is
earliest, so that the branches are balanced by where the nodes stand rather
than by delay cells. The top node takes the spine from the root.
"""

import sys


def read_input(path):
    params, macros, taps = {}, [], []
    root = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "param" and len(fields) == 3:
                params[fields[1]] = float(fields[2])
            elif kind == "root" and len(fields) == 3:
                root = (float(fields[1]), float(fields[2]))
            elif kind == "macro" and len(fields) == 5:
                macros.append(tuple(float(value) for value in fields[1:]))
            elif kind == "tap" and len(fields) == 6:
                taps.append({"name": fields[1], "point": (float(fields[2]), float(fields[3])),
                             "leaves": int(fields[4]), "gated": int(fields[5])})
            else:
                raise SystemExit(f"clock_plan: {path}:{number}: unreadable line: {line.rstrip()}")
    needed = ("pitch", "repeater_delay", "cell_load", "wire_square", "node_delay",
              "tap_delay", "tap_load", "gate_delay", "leaf_delay", "hub_taps", "margin", "grid")
    missing = [name for name in needed if name not in params]
    if missing or root is None or not taps:
        raise SystemExit(f"clock_plan: {path}: missing {', '.join(missing) or 'root or taps'}")
    return params, root, macros, taps


class Model:
    """Delay of a repeated wire and of the cells, at the slow corner."""

    def __init__(self, params):
        self.p = params

    def stages(self, length):
        return int(length // self.p["pitch"]) + 1

    def wire(self, length):
        """From a driver's output to the far end's input, repeaters included."""
        count = self.stages(length)
        stage = length / count
        return (count - 1) * (self.p["repeater_delay"] + self.p["cell_load"] * stage) \
            + count * self.p["wire_square"] * stage * stage

    def first_stage(self, length):
        return length / self.stages(length)

    def node(self, lengths):
        """A node cell driving the first stage of each branch."""
        return self.p["node_delay"] + self.p["cell_load"] * sum(self.first_stage(length) for length in lengths)

    def region(self, tap):
        """From the feed to the registers: the later of the tap and the gate
        copies, each with its leaf buffers (the same load slope)."""
        below = self.p["tap_delay"] + self.p["tap_load"] * tap["leaves"] if tap["leaves"] else 0.0
        if tap["gated"]:
            below = max(below, self.p["gate_delay"] + self.p["tap_load"] * tap["gated"])
        return below + self.p["leaf_delay"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def free(point, macros, margin):
    x, y = point
    return not any(x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin
                   for x0, y0, x1, y1 in macros)


def split(taps):
    """Two halves at the median along the longer side of the taps' box."""
    xs = [tap["point"][0] for tap in taps]
    ys = [tap["point"][1] for tap in taps]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(taps, key=lambda tap: (tap["point"][axis], tap["point"][1 - axis], tap["name"]))
    half = len(ordered) // 2
    return ordered[:half], ordered[half:]


def groups(taps, hub):
    """Up to four groups: two halves, each halved again if it is large."""
    if len(taps) <= hub:
        return None
    parts = []
    for half in split(taps):
        parts.extend(split(half) if len(half) > hub else [half])
    return [part for part in parts if part]


def place(children, model, macros, params):
    """The free point where the latest child is earliest, and that latest."""
    xs = [point[0] for point, _ in children]
    ys = [point[1] for point, _ in children]
    grid = params["grid"]

    def cost(point):
        lengths = [distance(point, child) for child, _ in children]
        latest = max(model.wire(length) + below for length, (_, below) in zip(lengths, children))
        return latest + model.node(lengths), sum(lengths)

    best = None
    steps_x = max(1, int((max(xs) - min(xs)) / grid))
    steps_y = max(1, int((max(ys) - min(ys)) / grid))
    for i in range(steps_x + 1):
        for j in range(steps_y + 1):
            point = (min(xs) + (max(xs) - min(xs)) * i / steps_x, min(ys) + (max(ys) - min(ys)) * j / steps_y)
            if not free(point, macros, params["margin"]):
                continue
            value = cost(point)
            if best is None or value < best[0]:
                best = (value, point)
    if best is None:
        # Every point of the box lies on a macro: take the first child's place
        point = children[0][0]
        best = (cost(point), point)
    return best[1], best[0][0]


def plan(params, root, macros, taps):
    model = Model(params)
    hub = int(params["hub_taps"])
    nodes = []      # (name, parent, point, delay)
    tap_parent = {}

    def build(group, name):
        """Returns the node's point and its delay from its input to the registers."""
        parts = groups(group, hub)
        if parts is None:
            children = [(tap["point"], model.region(tap)) for tap in group]
            point, delay = place(children, model, macros, params)
            nodes.append((name, point, delay, [tap["name"] for tap in group]))
            for tap in group:
                tap_parent[tap["name"]] = name
            return point, delay
        children = []
        names = []
        for index, part in enumerate(parts):
            child_name = f"{name}_{index}"
            children.append(build(part, child_name))
            names.append(child_name)
        point, delay = place(children, model, macros, params)
        nodes.append((name, point, delay, names))
        return point, delay

    top_point, top_delay = build(taps, "clock_node")
    spine = distance(root, top_point)

    # Parents come before children in the output, and each tap's latency is
    # added up from the root downward.
    by_name = {name: (point, delay, children) for name, point, delay, children in nodes}
    parent = {}
    for name, _, _, children in nodes:
        for child in children:
            parent[child] = name
    lines = []
    arrival = {}

    def emit(name, source_point, at):
        point, delay, children = by_name[name]
        reach = at + model.wire(distance(source_point, point))
        arrival[name] = reach
        lines.append(f"node {name} {parent.get(name, 'root')} {point[0]:.3f} {point[1]:.3f} {delay:.1f}")
        lengths = [distance(point, by_name[child][0] if child in by_name else taps_by_name[child]["point"])
                   for child in children]
        start = reach + model.node(lengths)
        for child, length in zip(children, lengths):
            if child in by_name:
                emit(child, point, start)
            else:
                tap = taps_by_name[child]
                latency = start + model.wire(length) + model.region(tap)
                lines.append(f"tap {child} {name} {latency:.1f}")

    taps_by_name = {tap["name"]: tap for tap in taps}
    emit("clock_node", root, 0.0)
    latencies = [float(line.split()[3]) for line in lines if line.startswith("tap ")]
    lines.append(f"spine {spine:.1f}")
    lines.append(f"latest {max(latencies):.1f}")
    lines.append(f"earliest {min(latencies):.1f}")
    return lines


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: clock_plan.py INPUT OUTPUT")
    params, root, macros, taps = read_input(argv[1])
    lines = plan(params, root, macros, taps)
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
