#!/usr/bin/env python3
# ==============================================================================
#  ir_path.py : worst static IR drop split by layer along its path
# ==============================================================================
# usage: ir_path.py VOLTAGE.csv CURRENT.csv {VDD|VSS} [--spice DECK.sp]
#          [--sources LIST] [--supply 0.7] [--box 2] [--pad 8] [--steps]

import argparse
import heapq
import math
import os
import re
import sys

TOOL = "ir_path"

# ------------------------------------------------------------------------------
#  Grid model
# ------------------------------------------------------------------------------

SHEET = {1: 1.268, 2: 0.832, 3: 0.654, 4: 0.487, 5: 0.463,
         6: 0.380, 7: 0.401, 8: 0.401, 9: 0.401}
CUT = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2, 7: 8.2, 8: 6.3}
DIRECTION = {1: "h", 2: "h", 3: "v", 4: "h", 5: "v", 6: "h", 7: "v", 8: "h", 9: "v"}

# strap widths of the top's grid, M3 at minimum width as it holds no strap
WIDTH = {1: 0.018, 2: 0.018, 3: 0.018, 4: 0.096, 5: 0.120,
         6: 0.288, 7: 0.544, 8: 2.000, 9: 2.000}

# Cuts per via node when no deck is given. The solver spreads an array's cuts
# unevenly over the mesh nodes of a strap crossing (1 to 24 on V7 and V8), so
# these are typical counts and the V7 and V8 parts are estimates.
CUTS = {1: 4, 2: 3, 3: 2, 4: 2, 5: 16, 6: 28, 7: 6, 8: 4}

# Wide straps are meshed. Resistors across a strap are given the strap's
# length as width, so they come out near a milliohm.
STRAP_LENGTH = 300.0

LINK_OHMS = 1.0e-3
BLOCK_REACH = 80000
PARTS = ["feed", "M9", "V8", "M8", "V7", "M7", "V6", "M6"]
TOLERANCE = 0.05
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def key(layer, x, y):
    return (layer << 42) | (x << 21) | y


def unkey(node):
    return node >> 42, (node >> 21) & 0x1FFFFF, node & 0x1FFFFF


def microns(value, path, number):
    try:
        nm = round(float(value) * 1000.0)
    except ValueError:
        raise InputError(f"{path} line {number}: '{value}' is not a coordinate")
    if not 0 <= nm < 1 << 21:
        raise InputError(f"{path} line {number}: coordinate {value} out of range")
    return nm


def metal(value, path, number):
    if not re.fullmatch(r"M[1-9]", value):
        raise InputError(f"{path} line {number}: '{value}' is not a metal layer")
    return int(value[1])


def lines_of(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path) as source:
        text = source.read()
    if not text:
        raise InputError(f"{path} is empty")
    if not text.endswith("\n"):
        raise InputError(f"{path} ends inside a line (truncated file)")
    return text.splitlines()


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_voltages(path, rail):
    lines = lines_of(path)
    if lines[0].split(",") != VOLTAGE_HEADER:
        raise InputError(f"{path}: header is not that of a voltage file")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected 6")
        if fields[1] != rail:
            raise InputError(f"{path} line {number}: terminal {fields[1]}, expected {rail}")
        try:
            volts = float(fields[5])
        except ValueError:
            raise InputError(f"{path} line {number}: '{fields[5]}' is not a voltage")
        rows.append((fields[0].replace("\\", ""), microns(fields[3], path, number),
                     microns(fields[4], path, number), volts))
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def read_currents(path):
    lines = lines_of(path)
    if lines[0].split(",") != CURRENT_HEADER:
        raise InputError(f"{path}: header is not that of a current file")
    edges = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 7:
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected 7")
        first = key(metal(fields[0], path, number), microns(fields[1], path, number),
                    microns(fields[2], path, number))
        second = key(metal(fields[3], path, number), microns(fields[4], path, number),
                     microns(fields[5], path, number))
        try:
            amps = float(fields[6])
        except ValueError:
            raise InputError(f"{path} line {number}: '{fields[6]}' is not a current")
        if amps < 0 or math.isnan(amps):
            raise InputError(f"{path} line {number}: current {fields[6]}")
        edges.append((first, second, amps))
    if not edges:
        raise InputError(f"{path} holds no resistor")
    return edges


SPICE_NODE = re.compile(r"(Node|ITermNode|BPinNode)_M([1-9])_(\d+)_(\d+)$")


def read_deck(path, rail):
    lines = lines_of(path)
    if not lines[0].startswith(f"* Netlist for {rail} "):
        raise InputError(f"{path}: title line is not that of a {rail} deck")
    if "* Sinks" not in lines:
        raise InputError(f"{path}: no '* Sinks' line after the resistors (truncated deck)")
    grid, links, feeds = {}, {}, []
    for number, line in enumerate(lines, 1):
        if not line.startswith("R"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].startswith("R="):
            raise InputError(f"{path} line {number}: unreadable resistor")
        ends = [SPICE_NODE.match(name) for name in fields[1:3]]
        if None in ends:
            raise InputError(f"{path} line {number}: unreadable node name")
        try:
            ohms = float(fields[3][2:])
        except ValueError:
            raise InputError(f"{path} line {number}: '{fields[3]}' is not a resistance")
        if ends[0].group(1) != "Node":
            ends.reverse()
        kinds = [end.group(1) for end in ends]
        nodes = [key(int(end.group(2)), int(end.group(3)), int(end.group(4))) for end in ends]
        if kinds == ["Node", "Node"]:
            grid[(nodes[0], nodes[1])] = ohms
        elif kinds == ["Node", "ITermNode"]:
            location = unkey(nodes[1])[1:]
            links.setdefault(location, []).append((nodes[0], ohms))
        elif kinds == ["Node", "BPinNode"]:
            layer, x, y = unkey(nodes[1])
            feeds.append((layer, x / 1000.0, y / 1000.0))
        else:
            raise InputError(f"{path} line {number}: unexpected pair {kinds[0]}, {kinds[1]}")
    if not grid or not feeds:
        raise InputError(f"{path} holds no grid resistor or no feed point")
    return grid, links, feeds


def read_sources(path, rail, half):
    text = "\n".join(lines_of(path))
    boxes = []
    section = re.search(rf"^sources\.{rail}\s*=\s*\[(.*?)^\]", text, re.S | re.M)
    if section:
        for layer, x, y in re.findall(r'\["(M[1-9])",\s*([0-9.]+),\s*([0-9.]+)\]', section.group(1)):
            x, y = float(x), float(y)
            boxes.append((int(layer[1]), x - half, y - half, x + half, y + half))
    # sign-off harness form, boxes in database units of 1 nm
    listed = re.search(r"set ::so::sources (.*)", text)
    if listed and f'set ::so::net "{rail}"' in text:
        for layer, x0, y0, x1, y1 in re.findall(
                r'\[list "(M[1-9])" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', listed.group(1)):
            boxes.append((int(layer[1]), int(x0) / 1000.0, int(y0) / 1000.0,
                          int(x1) / 1000.0, int(y1) / 1000.0))
    if not boxes:
        raise InputError(f"{path} holds no {rail} feed point")
    return boxes


# ------------------------------------------------------------------------------
#  Resistances
# ------------------------------------------------------------------------------

def model_ohms(first, second):
    layer, x0, y0 = unkey(first)
    other, x1, y1 = unkey(second)
    if layer != other:
        low = min(layer, other)
        return CUT[low] / CUTS[low]
    length = (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    along = DIRECTION[layer] == ("h" if y0 == y1 else "v")
    if along or layer < 8:
        return SHEET[layer] * length / WIDTH[layer]
    return SHEET[layer] * length / STRAP_LENGTH


def deck_ohms(edges, grid, path):
    ohms = []
    missing = 0
    for first, second, _ in edges:
        value = grid.get((first, second))
        if value is None:
            value = grid.get((second, first))
        if value is None:
            missing += 1
            value = 0.0
        ohms.append(value)
    if missing:
        raise InputError(f"{path}: {missing} of {len(edges)} resistors of the current file "
                         "are not in the deck (deck of another grid?)")
    if len(grid) != len(edges):
        raise InputError(f"{path}: deck holds {len(grid)} grid resistors, the current file "
                         f"{len(edges)} (current file cut short?)")
    return ohms


# ------------------------------------------------------------------------------
#  Potentials
# ------------------------------------------------------------------------------

# The rise of every node above its feed point is the shortest path from the
# feed points with I*R as edge length. Every node has a path to a feed point on
# which the current runs monotonically, and on it the sum of I*R is the exact
# rise, while any other path can only be longer.
def potentials(count, adjacency, edges, drops, starts):
    rise = [math.inf] * count
    heap = []
    for node in starts:
        rise[node] = 0.0
        heap.append((0.0, node))
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > rise[node]:
            continue
        for edge in adjacency[node]:
            first, second, _ = edges[edge]
            other = second if first == node else first
            candidate = value + drops[edge]
            if candidate < rise[other]:
                rise[other] = candidate
                heapq.heappush(heap, (candidate, other))
    return rise


def net_outflow(node, adjacency, edges, rise):
    total = 0.0
    for edge in adjacency[node]:
        first, second, amps = edges[edge]
        other = second if first == node else first
        total += amps if rise[other] > rise[node] else -amps
    return total


# ------------------------------------------------------------------------------
#  Report helpers
# ------------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("| " + " | ".join(item.rjust(widths[column]) if column else item.ljust(widths[column])
                                      for column, item in enumerate(row)) + " |")
        if index == 0:
            lines.append("|" + "|".join("-" * (width + 2) for width in widths) + "|")
    return "\n".join(lines)


def place(node):
    layer, x, y = unkey(node)
    return f"M{layer} ({x / 1000:.3f}, {y / 1000:.3f})"


def part_of(first, second):
    layer = unkey(first)[0]
    other = unkey(second)[0]
    return f"M{layer}" if layer == other else f"V{min(layer, other)}"


def pads_of(points, reach):
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, (xi, yi) in enumerate(points):
        for j in range(i + 1, len(points)):
            xj, yj = points[j]
            if math.hypot(xi - xj, yi - yj) <= reach:
                parent[root(i)] = root(j)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(index)
    return list(groups.values())


# ------------------------------------------------------------------------------
#  Analysis
# ------------------------------------------------------------------------------

def build(edges, ohms):
    index = {}
    for first, second, _ in edges:
        for node in (first, second):
            if node not in index:
                index[node] = len(index)
    names = [0] * len(index)
    for node, number in index.items():
        names[number] = node
    numbered = [(index[first], index[second], amps) for first, second, amps in edges]
    adjacency = [[] for _ in names]
    for number, (first, second, _) in enumerate(numbered):
        adjacency[first].append(number)
        adjacency[second].append(number)
    drops = [amps * value for (_, _, amps), value in zip(numbered, ohms)]
    return index, names, numbered, adjacency, drops


# The deck ties each source to one node, but the solver holds every node
# inside the source box at the supply. So the boxes are rebuilt from the
# deck's source centres or taken from the source list.
def feed_boxes(arguments, deck_feeds):
    half = arguments.box / 2.0
    boxes = [(layer, x - half, y - half, x + half, y + half) for layer, x, y in deck_feeds]
    if arguments.sources:
        listed = read_sources(arguments.sources, arguments.rail, half)

        def centres(group):
            return sorted((item[0], round(item[1] + item[3], 3), round(item[2] + item[4], 3))
                          for item in group)

        if boxes and centres(listed) != centres(boxes):
            raise InputError(f"feed points of {arguments.sources} differ from those of the deck")
        boxes = listed
    if not boxes:
        raise InputError("feed points unknown: give --spice or --sources")
    return boxes


def feed_nodes(names, boxes):
    bins = {}
    for box, (layer, x0, y0, x1, y1) in enumerate(boxes):
        for column in range(int(x0 // 10), int(x1 // 10) + 1):
            for row in range(int(y0 // 10), int(y1 // 10) + 1):
                bins.setdefault((layer, column, row), []).append(box)
    feeds = {}
    for number, node in enumerate(names):
        layer, x, y = unkey(node)
        x, y = x / 1000.0, y / 1000.0
        for box in bins.get((layer, int(x // 10), int(y // 10)), ()):
            _, x0, y0, x1, y1 = boxes[box]
            if x0 - 0.0005 <= x <= x1 + 0.0005 and y0 - 0.0005 <= y <= y1 + 0.0005:
                feeds[number] = box
    empty = len(boxes) - len(set(feeds.values()))
    if empty:
        raise InputError(f"{empty} feed boxes hold no node of the grid")
    return feeds


def trace(start, feeds, names, edges, adjacency, drops, rise):
    steps = []
    node = start
    while node not in feeds:
        best = None
        for edge in adjacency[node]:
            first, second, amps = edges[edge]
            other = second if first == node else first
            if rise[other] < rise[node] and (best is None or amps > edges[best][2]):
                best = edge
        if best is None:
            raise InputError(f"trace stops at {place(names[node])} short of a feed point")
        first, second, amps = edges[best]
        other = second if first == node else first
        steps.append((part_of(names[first], names[second]), amps, drops[best], other, node))
        node = other
    return steps, node


def run(arguments):
    rail = arguments.rail
    supply = arguments.supply
    instances = read_voltages(arguments.voltage, rail)
    edges = read_currents(arguments.current)

    # resistances
    if arguments.spice:
        grid, links, deck_feeds = read_deck(arguments.spice, rail)
        ohms = deck_ohms(edges, grid, arguments.spice)
        del grid
        resistance = f"deck {arguments.spice}"
    else:
        links, deck_feeds = {}, []
        ohms = [model_ohms(first, second) for first, second, _ in edges]
        resistance = "geometric model, no deck"
    index, names, edges, adjacency, drops = build(edges, ohms)

    # feed points and potentials
    boxes = feed_boxes(arguments, deck_feeds)
    feeds = feed_nodes(names, boxes)
    rise = potentials(len(names), adjacency, edges, drops, list(feeds))
    unreached = sum(1 for value in rise if value == math.inf)
    box_amps = [0.0] * len(boxes)
    for node, box in feeds.items():
        box_amps[box] += net_outflow(node, adjacency, edges, rise)
    total = sum(box_amps)

    # consistency beyond the solver's microvolt noise
    mismatched = 0.0
    for (first, second, amps), drop in zip(edges, drops):
        if abs(abs(rise[first] - rise[second]) - drop) > 0.01 * drop + 2e-6:
            mismatched += amps
    carried = sum(amps for _, _, amps in edges)

    # worst instance
    if rail == "VDD":
        name, x, y, volts = min(instances, key=lambda row: row[3])
        worst = supply - volts
    else:
        name, x, y, volts = max(instances, key=lambda row: row[3])
        worst = volts

    # start node
    steps = []
    if links:
        attached = links.get((x, y))
        if not attached:
            raise InputError(f"instance {name} at ({x / 1000}, {y / 1000}) has no link in the deck")
        loads = []
        for node, value in attached:
            if node not in index:
                raise InputError(f"node {place(node)} of {name} is not in the current file")
            loads.append((-net_outflow(index[node], adjacency, edges, rise), index[node], value))
        amps, start, value = max(loads)
        steps.append(("link", amps, amps * value, start, start))
    else:
        # Without the deck's links, a block's pins are the loads in its column
        # within half a partition of its centre (the solver puts the instance
        # node at the pins' middle x), and a cell's pin is the nearest load.
        loads = []
        for number, node in enumerate(names):
            _, node_x, node_y = unkey(node)
            column = abs(node_x - x) <= 1 and abs(node_y - y) <= BLOCK_REACH
            if not column and math.hypot(node_x - x, node_y - y) > 2000:
                continue
            inflow = -net_outflow(number, adjacency, edges, rise)
            if inflow > 0:
                loads.append((node_x != x, math.hypot(node_x - x, node_y - y), -inflow, number))
        if not loads:
            raise InputError(f"no load node near {name} at ({x / 1000}, {y / 1000})")
        column = [load for load in loads if not load[0]]
        if column:
            start = min(column, key=lambda load: load[2])[3]
        else:
            start = min(loads, key=lambda load: load[1])[3]
        amps = -net_outflow(start, adjacency, edges, rise)
        steps.append(("link", amps, amps * LINK_OHMS, start, start))

    # path and its parts
    traced, feed = trace(start, feeds, names, edges, adjacency, drops, rise)
    steps += traced
    steps.append(("feed", box_amps[feeds[feed]], 0.0, feed, feed))
    parts = {part: [0.0, 0.0, 0.0, 0] for part in PARTS}
    for part, amps, drop, upstream, downstream in steps:
        entry = parts.setdefault(part, [0.0, 0.0, 0.0, 0])
        entry[0] += drop
        entry[1] = max(entry[1], amps)
        first, second = unkey(names[upstream]), unkey(names[downstream])
        entry[2] += (abs(first[1] - second[1]) + abs(first[2] - second[2])) / 1000.0
        entry[3] += part != "feed"
    path_sum = sum(entry[0] for entry in parts.values())

    # strap currents at the path's nodes, source boxes left out
    straps = {}
    for node in {step[3] for step in steps} | {step[4] for step in steps}:
        layer = unkey(names[node])[0]
        for edge in adjacency[node]:
            first, second, amps = edges[edge]
            if first in feeds and second in feeds:
                continue
            if unkey(names[first])[0] == unkey(names[second])[0] == layer:
                straps[layer] = max(straps.get(layer, 0.0), amps)

    # pads
    points = [((x0 + x1) / 2.0, (y0 + y1) / 2.0) for _, x0, y0, x1, y1 in boxes]
    pads = pads_of(points, arguments.pad)
    pad_amps = [sum(box_amps[box] for box in group) for group in pads]
    path_pad = next(amps for amps, group in zip(pad_amps, pads) if feeds[feed] in group)

    # instance voltages against the deck's links
    checked, largest, largest_name, over = 0, 0.0, "", 0
    for other_name, other_x, other_y, other_volts in instances if links else ():
        values = [rise[index[node]] for node, _ in links.get((other_x, other_y), ()) if node in index]
        if not values:
            continue
        difference = abs(max(values) - (supply - other_volts if rail == "VDD" else other_volts))
        checked += 1
        over += difference > 10e-6
        if difference > largest:
            largest, largest_name = difference, other_name

    # report
    error = (path_sum - worst) / worst if worst else 0.0
    centre = points[feeds[feed]]
    print(f"# {rail}: {arguments.current}")
    print()
    print(f"resistances      {resistance}")
    print(f"worst instance   {name} at ({x / 1000:.3f}, {y / 1000:.3f}), {volts:.6f} V")
    print(f"worst drop       {worst * 1e3:.3f} mV, {100 * worst / supply:.3f} % of {supply} V")
    print(f"path sum         {path_sum * 1e3:.3f} mV, {100 * error:+.2f} % against the worst drop")
    print(f"potential        {(rise[start] + steps[0][2]) * 1e3:.3f} mV at the instance")
    print(f"path             {place(names[start])} to {place(names[feed])}, "
          f"source box at ({centre[0]:.3f}, {centre[1]:.3f}), {len(traced)} resistors")
    print("strap current    " + ", ".join(f"M{layer} {straps[layer] * 1e3:.3f} mA"
                                          for layer in sorted(straps, reverse=True) if layer >= 6))
    print(f"consistency      {100 * mismatched / carried:.3f} % of the summed current on resistors off "
          f"the potentials by over 1 % + 2 uV, {unreached} nodes unreached")
    if links:
        print(f"instance check   {checked} instances, largest difference {largest * 1e6:.1f} uV "
              f"({largest_name}), {over} over 10 uV")
    print()
    rows = []
    for part, (drop, amps, length, count) in parts.items():
        share = 100 * drop / path_sum if path_sum else 0.0
        met = count or part == "feed"
        rows.append([part, f"{drop * 1e3:.3f}", f"{share:.1f}", f"{amps * 1e3:.3f}" if met else "-",
                     f"{length:.2f}" if count else "-", count])
    rows.append(["total", f"{path_sum * 1e3:.3f}", "100.0", "", "", len(traced) + 1])
    print(table(["part", "drop mV", "share %", "max current mA", "length um", "resistors"], rows))
    print()
    print(table(["rail current mA", "feed points", "feed max mA", "feed mean mA", "pads",
                 "pad max mA", "pad mean mA", "path feed mA", "path pad mA"],
                [[f"{total * 1e3:.2f}", len(boxes), f"{max(box_amps) * 1e3:.3f}",
                  f"{total / len(boxes) * 1e3:.3f}", len(pads), f"{max(pad_amps) * 1e3:.3f}",
                  f"{total / len(pads) * 1e3:.3f}", f"{box_amps[feeds[feed]] * 1e3:.3f}",
                  f"{path_pad * 1e3:.3f}"]]))
    if arguments.steps:
        print()
        print(table(["part", "from", "to", "current mA", "drop uV"],
                    [[part, place(names[upstream]), place(names[downstream]), f"{amps * 1e3:.4f}",
                      f"{drop * 1e6:.2f}"] for part, amps, drop, upstream, downstream in reversed(steps)]))
    misses = []
    if abs(error) > TOLERANCE:
        misses.append(f"path sum {path_sum * 1e3:.3f} mV is {100 * error:+.1f} % off the worst drop "
                      f"{worst * 1e3:.3f} mV")
    if mismatched > 0.01 * carried:
        misses.append(f"{100 * mismatched / carried:.1f} % of the current is on resistors off the potentials")
    if misses:
        raise InputError(", ".join(misses) + ", so the resistances are not those of the analysis "
                         "and the split above is no more than an estimate")


def main():
    parser = argparse.ArgumentParser(prog=TOOL, description="Worst static IR drop split by layer.")
    parser.add_argument("voltage")
    parser.add_argument("current")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("--spice", help="SPICE deck of the same analysis, for resistances")
    parser.add_argument("--sources", help="feed point list (TOML or sign-off Tcl)")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--box", type=float, default=2.0, help="side of a source box given by its centre (um)")
    parser.add_argument("--pad", type=float, default=8.0, help="feed points this close form one pad (um)")
    parser.add_argument("--steps", action="store_true", help="list every resistor of the path")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        print(f"{TOOL}: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
