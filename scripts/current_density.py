#!/usr/bin/env python3
# ============================================================================
# current_density.py    Supply current density against the DC limits
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys
from pathlib import Path

NEEDS = ("needs the ir/NET.current.csv files that a whole signoff run writes, "
         "and fails without them")

parser = argparse.ArgumentParser(description="Current density of the supply grid, " + NEEDS)
parser.add_argument("--ir", default="build/signoff/plywood/ir", help="folder with NET.current.csv files")
parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/plywood/base/6_final.odb",
                    help="the database that the signoff run analysed")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--via-reach", type=float, default=2.0,
                    help="um from a via node to the via array that carries it")
arguments = parser.parse_args()

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])


def fail(message):
    print(f"current_density: FAIL, {message}")
    sys.exit(1)


print(f"current_density: {NEEDS}")
tables = sorted(Path(arguments.ir).glob("*.current.csv"))
if not tables:
    fail(f"no *.current.csv in {arguments.ir}")
for path in (arguments.odb, arguments.lef):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer and mA
# per cut on a cut layer. Any other form of the statement stops the script.
limits = {}
stack = []
lef = Path(arguments.lef).read_text()
for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef, re.M | re.S):
    name, body = match.groups()
    kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
    if kind is None:
        continue
    stack.append((name, kind.group(1)))
    statements = re.findall(r"DCCURRENTDENSITY\s+([^;]*);", body)
    if len(statements) > 1:
        fail(f"layer {name} has {len(statements)} DCCURRENTDENSITY statements")
    if statements:
        value = re.fullmatch(r"AVERAGE\s+([0-9.eE+-]+)", statements[0].strip())
        if value is None:
            fail(f"unparsed DCCURRENTDENSITY on layer {name}: {statements[0].strip()}")
        limits[name] = float(value.group(1))

cut_between = {}
for (lower, lower_kind), (cut, cut_kind), (upper, upper_kind) in zip(stack, stack[1:], stack[2:]):
    if lower_kind == "ROUTING" and cut_kind == "CUT" and upper_kind == "ROUTING":
        cut_between[(lower, upper)] = cut
        cut_between[(upper, lower)] = cut
if not limits or not cut_between:
    fail(f"no current limits or layer stack in {arguments.lef}")

# ----------------------------------------------------------------------------
# Supply shapes from the database
# ----------------------------------------------------------------------------
# Wires are the net's special wires, the metal of its vias (taken as the via's
# outline) and the supply pins of every instance on it.
# Shapes are binned on a 50 um grid so each node looks at a few of them.
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{arguments.odb} holds no design")
block = database.getChip().getBlock()
um = float(block.getDbUnitsPerMicron())
BIN = 50.0


def rect(box):
    return (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bins(box):
    for x in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
        for y in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
            yield x, y


def shapes_of(net):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for special in net.getSWires():
        for box in special.getWires():
            if not box.isVia():
                wires[box.getTechLayer().getName()].append(rect(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            cuts = [shape for shape in via.getBoxes()
                    if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT"]
            if cuts:
                vias[cuts[0].getTechLayer().getName()].append((rect(box), len(cuts)))
            for metal in (via.getBottomLayer(), via.getTopLayer()):
                wires[metal.getName()].append(rect(box))
    for term in net.getITerms():
        for layer, box in term.getGeometries():
            wires[layer.getName()].append(rect(box))
    index = collections.defaultdict(list)
    for layer, boxes in wires.items():
        for number, box in enumerate(boxes):
            for place in bins(box):
                index[(layer, *place)].append(number)
    for layer, arrays in vias.items():
        for number, (box, _) in enumerate(arrays):
            for place in bins(grown(box, arguments.via_reach)):
                index[(layer, *place)].append(number)
    return wires, vias, index


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# A wire segment lies in the widest net shape under its midpoint. Segments
# along that shape's long side are summed where they overlap, because the
# solver can run several node lines through one wide shape; the total over the
# narrow side is the density. A segment across a shape is held alone to the
# narrow side. Via segments within reach of one via array are summed and
# shared by its cuts; a via segment with no array in reach is taken as one cut.
worst = {}
over = collections.Counter()
unmatched = []
lone_vias = 0
segments = 0

for table in tables:
    net_name = table.name.removesuffix(".current.csv")
    net = block.findNet(net_name)
    if net is None:
        fail(f"{table}: net {net_name} is not in {arguments.odb}")
    wires, vias, index = shapes_of(net)
    along = collections.defaultdict(list)
    via_current = collections.defaultdict(float)

    def judge(layer, density, text):
        over[layer] += density > limits[layer]
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, f"{net_name} {text}")

    with open(table, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [cell.strip() for cell in header[:7]] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{table}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], \
                    *map(float, row[4:7])
            except (ValueError, IndexError):
                fail(f"{table}:{number}: unparsed line: {','.join(row)}")
            segments += 1
            milliamps = abs(amperes) * 1e3

            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"{table}:{number}: no current limit for {layer0}")
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                candidates = {n for n in index.get((layer0, math.floor(middle[0] / BIN),
                                                    math.floor(middle[1] / BIN)), [])
                              if inside(middle, wires[layer0][n], 0.001)}
                if not candidates:
                    unmatched.append(f"{table.name}:{number}")
                    continue
                shape = max(candidates, key=lambda n: min(wires[layer0][n][2] - wires[layer0][n][0],
                                                          wires[layer0][n][3] - wires[layer0][n][1]))
                box = wires[layer0][shape]
                horizontal = box[2] - box[0] >= box[3] - box[1]
                width = box[3] - box[1] if horizontal else box[2] - box[0]
                if (y0 == y1) if horizontal else (x0 == x1):
                    start, end = sorted((x0, x1) if horizontal else (y0, y1))
                    along[(layer0, shape)].append((start, end, milliamps, width))
                else:
                    judge(layer0, milliamps / width,
                          f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}) {milliamps:.3f} mA in {width:.2f} um")
                continue

            cut = cut_between.get((layer0, layer1))
            if cut is None:
                fail(f"{table}:{number}: {layer0} and {layer1} are not neighbours")
            if cut not in limits:
                fail(f"{table}:{number}: no current limit for {cut}")
            near = index.get((cut, math.floor(x0 / BIN), math.floor(y0 / BIN)), [])
            reach = [(math.dist((x0, y0), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)), n)
                     for n, (box, _) in ((n, vias[cut][n]) for n in near)
                     if inside((x0, y0), box, arguments.via_reach)]
            if reach:
                via_current[(cut, min(reach)[1])] += milliamps
            else:
                lone_vias += 1
                judge(cut, milliamps, f"({x0:.2f}, {y0:.2f}) {milliamps:.3f} mA, no via array in reach")

    for (layer, shape), pieces in along.items():
        # Sweep along the shape: the current at a point is the sum of the segments over it
        events = sorted([(start, milliamps) for start, _, milliamps, _ in pieces] +
                        [(end, -milliamps) for _, end, milliamps, _ in pieces],
                        key=lambda event: (event[0], event[1]))
        total = peak = 0.0
        where = events[0][0]
        for position, change in events:
            total += change
            if total > peak:
                peak, where = total, position
        width = pieces[0][3]
        box = wires[layer][shape]
        judge(layer, peak / width, f"shape ({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f}) "
                                   f"at {where:.2f}, {peak:.3f} mA in {width:.2f} um")
    for (cut, number), milliamps in via_current.items():
        box, cuts = vias[cut][number]
        judge(cut, milliamps / cuts, f"array ({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f}) "
                                     f"{milliamps:.3f} mA over {cuts} cuts")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"Current density of {', '.join(table.name for table in tables)} in {arguments.ir}, "
      f"{segments} segments, shapes of {arguments.odb}")
print()
print(f"{'layer':<10} {'limit':>7} {'unit':<9} {'worst':>9} {'share':>7} {'over':>6}  worst segment")
print(f"{'-' * 10} {'-' * 7} {'-' * 9} {'-' * 9} {'-' * 7} {'-' * 6}  {'-' * 13}")
for layer, _ in stack:
    if layer not in worst:
        continue
    density, text = worst[layer]
    unit = "mA/um" if dict(stack)[layer] == "ROUTING" else "mA/cut"
    print(f"{layer:<10} {limits[layer]:>7.2f} {unit:<9} {density:>9.4f} {100 * density / limits[layer]:>6.1f}% "
          f"{over[layer]:>6}  {text}")
print()
if lone_vias:
    print(f"note: {lone_vias} via segments had no via array within {arguments.via_reach} um and were "
          f"taken as one cut each")
if unmatched:
    print(f"current_density: {len(unmatched)} wire segments lie on no shape of their net, "
          f"first {', '.join(unmatched[:5])}")
failed = sum(over.values())
passed = not failed and not unmatched
print(f"current_density: {'PASS' if passed else 'FAIL'}, {failed} segments over their limit")
sys.exit(0 if passed else 1)
