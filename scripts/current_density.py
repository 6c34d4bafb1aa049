#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys
import tomllib
from array import array

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPAN = 10 ** 7

# the bump currents must add up to the rail's current within this fraction. The analysis prints each current to
# four digits, which leaves some 1e-5 of rounding on the sum.
TOLERANCE = 0.002

# points of one bump lie 1.04 um apart across the straps and 5 um apart along them, and bumps of a rail are
# 50 um apart
BUMP_REACH = (2.0, 6.0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def nanometres(text):
    return round(float(text) * 1000)


# a node is one integer: layer index, then x and y in nm, so that nearly two million segments fit in memory
def node(layer, x, y):
    return (layer * SPAN + x) * SPAN + y


def layer_of(code):
    return code // (SPAN * SPAN)


def micrometres(code):
    return f"({code // SPAN % SPAN / 1000:.3f}, {code % SPAN / 1000:.3f})"


def read_currents(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    lower, upper, currents = array("q"), array("q"), array("d")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in METALS or fields[3] not in METALS:
                    raise ValueError
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
                node0 = node(METALS.index(fields[0]), nanometres(fields[1]), nanometres(fields[2]))
                node1 = node(METALS.index(fields[3]), nanometres(fields[4]), nanometres(fields[5]))
            except ValueError:
                fail(f"{path}: line {number} does not parse: {line.rstrip()!r}")
            if not line.endswith("\n"):
                fail(f"{path}: line {number} has no line end, the file is cut short")
            lower.append(min(node0, node1))
            upper.append(max(node0, node1))
            currents.append(current)
    if not currents:
        fail(f"{path}: no segments")
    return lower, upper, currents


# the analysis's own input: its supply and the power of each instance, which is the current that the grid carries
def drawn_current(ir_dir, net):
    deck = os.path.join(ir_dir, f"{net}.tcl")
    log = os.path.join(ir_dir, f"{net}.log")
    for path in (deck, log):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    volts = watts = None
    for line in open(deck):
        if line.startswith("set ::so::volts "):
            volts = float(re.findall(r'"([^"]*)"', line)[0])
        elif line.startswith("set ::so::watts "):
            values = re.findall(r'"((?:[^"\\]|\\.)*)"', line)[1::2]
            watts = sum(float(value) for value in values)
    if not volts or watts is None:
        fail(f"{deck}: no supply or no instance power")
    match = re.search(r"^Total power\s*:\s*(\S+) W", open(log).read(), re.M)
    if match is None:
        fail(f"{log}: no total power")
    logged = float(match.group(1))
    if abs(logged - watts) > 0.005 * watts:
        fail(f"{net}: the analysis logged {logged:g} W, its deck gives {watts:g} W")
    match = re.search(r"^Number of resistors\s*:\s*(\d+)", open(log).read(), re.M)
    if match is None:
        fail(f"{log}: no count of resistors")
    return watts, volts, int(match.group(1))


def read_sources(path, net):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        points = tomllib.load(open(path, "rb"))["power"]["sources"][net]
        return [node(METALS.index(layer), nanometres(x), nanometres(y)) for layer, x, y in points]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no readable sources of {net} ({error})")


def group_bumps(points):
    reach_x, reach_y = (round(reach * 1000) for reach in BUMP_REACH)
    groups = []
    for point in sorted(points, key=lambda point: (point % SPAN, point)):
        x, y = point // SPAN % SPAN, point % SPAN
        for group in groups:
            if any(abs(x - other // SPAN % SPAN) <= reach_x and abs(y - other % SPAN) <= reach_y for other in group):
                group.append(point)
                break
        else:
            groups.append([point])
    return groups


# the pin boxes that the analysis fed the net over, in nm
def read_source_boxes(ir_dir, net):
    deck = os.path.join(ir_dir, f"{net}.tcl")
    lines = [line for line in open(deck) if line.startswith("set ::so::sources ")]
    if len(lines) != 1:
        fail(f"{deck}: no sources")
    boxes = [(METALS.index(layer), int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1
             in re.findall(r'\[list "(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', lines[0])]
    if not boxes:
        fail(f"{deck}: no sources")
    return boxes


# supply wires of the net in the DEF: layer, width, and the rectangle that the wire covers
def read_stripes(path, net):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    stripes = []
    inside = False
    units = None
    current_net = None
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END SPECIALNETS"):
            break
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current_net = match.group(1)
            continue
        if current_net != net:
            continue
        match = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
        if match and int(match.group(2)) > 0:
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            scale = 1000 / units
            width, x0, y0, x1, y1 = (round(int(value) * scale) for value in (width, x0, y0, x1, y1))
            half = width // 2
            stripes.append((METALS.index(layer), width,
                            (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    if units is None or not stripes:
        fail(f"{path}: no supply wires of {net}")
    return stripes


class Pieces:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        while parent != node:
            grand = self.parent[parent]
            self.parent[node] = grand
            node, parent = parent, grand
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def report(args, net):
    lower, upper, currents = read_currents(os.path.join(args.ir, f"{net}.current.csv"))
    watts, volts, resistors = drawn_current(args.ir, net)
    if len(currents) != resistors:
        fail(f"{net}: {len(currents)} segments and vias in the table, the analysis logged {resistors}")
    total = watts / volts
    stripes = read_stripes(args.def_file, net)
    print(f"{net}: {len(currents)} segments and vias, {watts * 1000:.2f} mW at {volts} V, {total * 1000:.2f} mA drawn")

    # pieces of metal: nodes joined by segments of one layer
    pieces = Pieces()
    for node0, node1 in zip(lower, upper):
        if layer_of(node0) == layer_of(node1):
            pieces.join(node0, node1)

    # straps: a piece on one layer, rated by its worst segment
    worst = {}
    for node0, node1, current in zip(lower, upper, currents):
        layer = layer_of(node0)
        if layer == layer_of(node1) and layer in args.strap_layers:
            piece = pieces.find(node0)
            if piece not in worst or current > worst[piece][0]:
                worst[piece] = (current, node0, node1)
    outside = set()
    for layer in sorted(args.strap_layers):
        drawn = collections.defaultdict(list)
        undrawn = []
        for piece, (current, node0, node1) in worst.items():
            if layer_of(piece) != layer:
                continue
            x = (node0 // SPAN % SPAN + node1 // SPAN % SPAN) / 2
            y = (node0 % SPAN + node1 % SPAN) / 2
            widths = [width for stripe_layer, width, box in stripes
                      if stripe_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if widths:
                drawn[max(widths)].append((current, node0, node1))
            else:
                undrawn.append((current, node0, node1))
                outside.add(piece)
        name = METALS[layer]
        if not drawn and not undrawn:
            fail(f"{net}: no segments on {name}")
        for width, straps in sorted(drawn.items()):
            current, node0, node1 = max(straps)
            print(f"{net} straps {name} {width / 1000:.3f} um wide: {len(straps)}, worst segment "
                  f"{current * 1000:.4f} mA, {current * 1e6 / width:.4f} mA/um, from {micrometres(node0)} "
                  f"to {micrometres(node1)}")
        if undrawn:
            current, node0, node1 = max(undrawn)
            print(f"{net} pieces {name} not in the DEF: {len(undrawn)}, worst segment {current * 1000:.4f} mA, "
                  f"from {micrometres(node0)} to {micrometres(node1)}")

    # via arrays: the cuts between two adjacent layers that join the same two pieces, one array at each crossing
    arrays = collections.defaultdict(lambda: [0.0, 0, 0])
    for node0, node1, current in zip(lower, upper, currents):
        layer = layer_of(node0)
        if layer_of(node1) == layer + 1 and layer >= METALS.index("M2"):
            cuts = arrays[(layer, pieces.find(node0), pieces.find(node1))]
            cuts[0] += current
            cuts[1] += 1
            cuts[2] = node1

    # a stack that lands on a piece that is not in the DEF (a partition's pin) is listed apart from the others
    below = {}
    for layer, piece0, piece1 in arrays:
        below.setdefault(piece1, piece0)

    def foot(piece):
        while layer_of(piece) not in args.strap_layers and piece in below:
            piece = below[piece]
        return piece

    for layer in range(METALS.index("M2"), METALS.index("M9")):
        levels = collections.defaultdict(list)
        for key, cuts in arrays.items():
            if key[0] == layer:
                levels[foot(key[1]) in outside].append(cuts)
        for landing, level in sorted(levels.items()):
            current, count, place = max(level)
            where = " onto pieces not in the DEF" if landing else ""
            print(f"{net} vias {METALS[layer]}-{METALS[layer + 1]}{where}: {len(level)} arrays, worst "
                  f"{current * 1000:.4f} mA in {count} analysis vias at {micrometres(place)}")

    if args.bumps is None:
        return True

    # bumps: the sources are the net's highest voltage (lowest for ground), so every segment that leaves a
    # source carries current away from it, and a segment between two sources carries none
    points = read_sources(args.bumps, net)
    boxes = {}
    for box in read_source_boxes(args.ir, net):
        inside = [point for point in points if layer_of(point) == box[0]
                  and box[1] <= point // SPAN % SPAN <= box[3] and box[2] <= point % SPAN <= box[4]]
        if len(inside) != 1:
            fail(f"{net}: the analysis fed a box at ({box[1] / 1000:.3f}, {box[2] / 1000:.3f}) that holds "
                 f"{len(inside)} points of {args.bumps}")
        boxes[inside[0]] = box[1:]
    if len(boxes) != len(points):
        fail(f"{net}: {len(points) - len(boxes)} points of {args.bumps} were not fed in the analysis")
    cells = collections.defaultdict(list)
    for code in pieces.parent:
        cells[(layer_of(code), code // SPAN % SPAN // 1000, code % SPAN // 1000)].append(code)
    under = collections.defaultdict(list)
    for point, (x0, y0, x1, y1) in boxes.items():
        for cell_x in range(x0 // 1000, x1 // 1000 + 1):
            for cell_y in range(y0 // 1000, y1 // 1000 + 1):
                under[point] += [code for code in cells[(layer_of(point), cell_x, cell_y)]
                                 if x0 <= code // SPAN % SPAN <= x1 and y0 <= code % SPAN <= y1]
    empty = [point for point in points if not under[point]]
    if empty:
        fail(f"{net}: {len(empty)} sources hold no node of the analysis, the first at {micrometres(empty[0])}")
    sources = {code for codes in under.values() for code in codes}
    leaving = collections.defaultdict(float)
    for node0, node1, current in zip(lower, upper, currents):
        if (node0 in sources) != (node1 in sources):
            leaving[node0 if node0 in sources else node1] += current
    feeding = {point: sum(leaving[code] for code in set(codes)) for point, codes in under.items()}
    bumps = []
    for group in group_bumps(points):
        x = sum(point // SPAN % SPAN for point in group) / len(group) / 1000
        y = sum(point % SPAN for point in group) / len(group) / 1000
        bumps.append((sum(feeding[point] for point in group), x, y, len(group)))
    # a bump is named by the middle of its sources, which is off its centre where the straps fall unevenly
    for current, x, y, count in sorted(bumps, key=lambda bump: (bump[2], bump[1])):
        print(f"{net} bump ({x:.2f}, {y:.2f}) {count} sources: {current * 1000:.3f} mA")
    fed = sum(bump[0] for bump in bumps)
    print(f"{net} bumps: {len(bumps)}, worst {max(bumps)[0] * 1000:.3f} mA, mean {fed / len(bumps) * 1000:.3f} mA, "
          f"least {min(bumps)[0] * 1000:.3f} mA")
    if abs(fed - total) > TOLERANCE * total:
        print(f"FAIL {net} bumps carry {fed * 1000:.3f} mA, the rail draws {total * 1000:.3f} mA")
        return False
    print(f"{net} bumps carry {fed * 1000:.3f} mA of the rail's {total * 1000:.3f} mA")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the analysis: NET.current.csv, NET.tcl, NET.log")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the straps' widths")
    parser.add_argument("--bumps", help="the bump plan's sources; without it no bump figures and no feed check")
    parser.add_argument("--straps", default="M5,M8,M9")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()
    args.strap_layers = {METALS.index(layer) for layer in args.straps.split(",")}
    status = [report(args, net) for net in args.nets.split(",")]
    sys.exit(0 if all(status) else 1)


main()
