# ============================================================================
# revision2.py    Revision 2 metal-only ECO on release 1.1
# ============================================================================

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

STAGE     = os.environ["ECO_STAGE"]
START_ODB = os.environ.get("ECO_START_ODB", "")
START_DEF = os.environ.get("ECO_START_DEF", "")
WORK      = os.environ["ECO_WORK"]
THREADS   = int(os.environ.get("ECO_THREADS", "8"))

# Layers the change may use. Every other layer keeps release 1.1's shapes.
CHANGED_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
ROUTE_TOP      = "Metal4"
ROUTE_ITERATIONS = 24

# Clearance round a branch's landing, in the router's copy only
WINDOW = 400
PIN_LAYERS = ("Metal2", "Metal3", "Metal4")

# A branch lands this far from the net's vias and patches where it can, since
# the window hides them from the router and the landing could come too close
CLEARANCE = 1600

# ============================================================================
# The change
# ============================================================================
# Existing nets that the change taps, each with the driver it must have in the
# start database, so that a rebuilt start with other names stops the ECO.
TAPPED = {
    "write_template":    ("u_core.u_accumulator.u_config.u_gate_programmed.enable", "_36219_", "Y"),
    "write_rows_n":      ("_20558_", "_40882_", "Y"),
    "write_low_n":       ("_20547_", "_40863_", "Y"),
    "write_high_n":      ("_20538_", "_40848_", "Y"),
    "frame_open":        ("u_core.u_accumulator.u_sequencer.frame_open_q",
                          "u_core.u_accumulator.u_sequencer.frame_open_q$_DFFE_PN0P_", "Q"),
    "write_n":           ("_16279_", "_36216_", "Y"),
    "select_status":     ("_09049_", "_28153_", "Y"),
    "select_status_n":   ("_21725_", "_42462_", "Y"),
    "write_data_2":      ("u_core.u_accumulator.config_write_data[2]", "u_core.u_word_slice.out_data[2]$_DFFE_PN0P_", "Q"),
    "read":              ("_09079_", "_28183_", "Y"),
    "address_high_4_n":  ("_08701_", "_27799_", "Y"),
    "address_low_9_n":   ("_08640_", "_27738_", "Y"),
    "payload_0":         ("u_core.u_accumulator.u_sequencer.tag_payload[0]", "_28262_", "Y"),
    "payload_1":         ("u_core.u_accumulator.u_sequencer.tag_payload[1]", "_28208_", "Y"),
    "payload_2":         ("u_core.u_accumulator.u_sequencer.tag_payload[2]", "_28150_", "Y"),
    "late":              ("spare_south_g19_sdfcore_0_q", "spare_south_g19_sdfcore_0", "Q"),
}

# Spare inputs and outputs: (instance, pin, net). A net named in TAPPED is an
# existing net; any other name is a new net.
CONNECT = [
    # LATE set term, south group 19
    ("spare_south_g19_nand2_0",  "A",  "write_rows_n"),
    ("spare_south_g19_nand2_0",  "B",  "write_low_n"),
    ("spare_south_g19_nand2_0",  "Y",  "eco_write_rows_low"),
    ("spare_south_g19_inv_0",    "A",  "eco_write_rows_low"),
    ("spare_south_g19_inv_0",    "Y",  "eco_write_rows_low_n"),
    ("spare_south_g19_nand2_1",  "A",  "eco_write_rows_low_n"),
    ("spare_south_g19_nand2_1",  "B",  "write_high_n"),
    ("spare_south_g19_nand2_1",  "Y",  "eco_write_registers"),
    ("spare_south_g19_o21ai_0",  "A1", "write_template"),
    ("spare_south_g19_o21ai_0",  "A2", "eco_write_registers"),
    ("spare_south_g19_o21ai_0",  "B1", "frame_open"),
    ("spare_south_g19_o21ai_0",  "Y",  "eco_late_set_n"),
    ("spare_south_g19_nor2_0",   "A",  "write_n"),
    ("spare_south_g19_nor2_0",   "B",  "select_status_n"),
    ("spare_south_g19_nor2_0",   "Y",  "eco_write_status"),

    # LATE clear and hold terms, south group 7
    ("spare_south_g7_nand2_0",   "A",  "eco_write_status"),
    ("spare_south_g7_nand2_0",   "B",  "write_data_2"),
    ("spare_south_g7_nand2_0",   "Y",  "eco_late_clear_n"),
    ("spare_south_g7_nand2_1",   "A",  "late"),
    ("spare_south_g7_nand2_1",   "B",  "eco_late_clear_n"),
    ("spare_south_g7_nand2_1",   "Y",  "eco_late_keep_n"),
    ("spare_south_g7_o21ai_0",   "A1", "eco_late_set_n"),
    ("spare_south_g7_o21ai_0",   "A2", "eco_late_set_n"),
    ("spare_south_g7_o21ai_0",   "B1", "eco_late_keep_n"),
    ("spare_south_g7_o21ai_0",   "Y",  "eco_late_next"),

    # LATE flop: D leaves its tie, Q keeps its scan load
    ("spare_south_g19_sdfcore_0", "D", "eco_late_next"),

    # Read-back of STATUS bit 2 and REVISION bits 1:0, south group 1
    ("spare_south_g1_nor2_0",    "A",  "address_high_4_n"),
    ("spare_south_g1_nor2_0",    "B",  "address_low_9_n"),
    ("spare_south_g1_nor2_0",    "Y",  "eco_select_revision"),
    ("spare_south_g1_nand2_0",   "A",  "eco_select_revision"),
    ("spare_south_g1_nand2_0",   "B",  "read"),
    ("spare_south_g1_nand2_0",   "Y",  "eco_read_revision_n"),
    ("spare_south_g1_xnor2_0",   "A",  "payload_1"),
    ("spare_south_g1_xnor2_0",   "B",  "eco_read_revision_n"),
    ("spare_south_g1_xnor2_0",   "Y",  "eco_payload_1"),
    ("spare_south_g1_nand2_1",   "A",  "payload_0"),
    ("spare_south_g1_nand2_1",   "B",  "eco_read_revision_n"),
    ("spare_south_g1_nand2_1",   "Y",  "eco_payload_0_n"),
    ("spare_south_g1_inv_0",     "A",  "eco_payload_0_n"),
    ("spare_south_g1_inv_0",     "Y",  "eco_payload_0"),
    ("spare_south_g1_a22oi_0",   "B1", "read"),
    ("spare_south_g1_a22oi_0",   "B2", "select_status"),
    ("spare_south_g1_a22oi_0",   "Y",  "eco_read_status_n"),
    ("spare_south_g1_mux2_0",    "A0", "late"),
    ("spare_south_g1_mux2_0",    "A1", "payload_2"),
    ("spare_south_g1_mux2_0",    "S",  "eco_read_status_n"),
    ("spare_south_g1_mux2_0",    "X",  "eco_payload_2"),
]

# Pins of existing cells that move to a new net
MOVE = [
    ("u_core.u_accumulator.u_sequencer.tag_payload_q[0]$_DFF_PN0_", "D", "eco_payload_0"),
    ("u_core.u_accumulator.u_sequencer.tag_payload_q[1]$_DFF_PN0_", "D", "eco_payload_1"),
    ("u_core.u_accumulator.u_sequencer.tag_payload_q[2]$_DFF_PN0_", "D", "eco_payload_2"),
]


# ============================================================================
# Helpers
# ============================================================================

def fail(message):
    print(f"ECO ERROR: {message}", flush=True)
    sys.exit(1)


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_net(block, name):
    return block.findNet(odb_name(name)) or block.findNet(name)


def find_inst(block, name):
    return block.findInst(odb_name(name)) or block.findInst(name)


def def_name(name):
    return name.replace("\\", "")


def load(path):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        for lef in os.environ["ECO_LEFS"].split():
            tech.readLef(lef)
        design.readDef(path)
    return tech, design


def tcl(design, command):
    status = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"ECO TCL ERROR: $message\"; return 1 }} else {{ return 0 }}")
    if str(status).strip() != "0":
        fail(f"{command.split()[0]} failed")


def write_json(path, data):
    with open(path, "w") as stream:
        json.dump(data, stream, indent=1, sort_keys=True)


def read_json(path):
    with open(path) as stream:
        return json.load(stream)


# ----------------------------------------------------------------------------
# Wiring as DEF paths
# ----------------------------------------------------------------------------
# A path is one of ("seg", layer, x1, y1, x2, y2), ("via", layer, x, y, via)
# or ("rect", layer, x, y, dx1, dy1, dx2, dy2), which is how the router writes
# its wires. The odb decoder cannot return a patch's offsets, so wiring is
# read from DEF text.

def read_def_routing(path, wanted):
    wanted = {def_name(name) for name in wanted}
    result = {}
    with open(path) as stream:
        inside = False
        text = ""
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)", text)
            if match and def_name(match.group(1)) in wanted:
                result[def_name(match.group(1))] = parse_routing(text)
            text = ""
    return result


def parse_routing(text):
    paths = []
    parts = re.split(r"\+\s*ROUTED|\bNEW\b", text)
    for part in parts[1:]:
        part = part.split("+ USE")[0].split(";")[0]
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    paths.append(("seg", layer, point[0], point[1], x, y, point[2], extension))
                point = (x, y, extension)
            elif token == "RECT":
                values = [int(v) for v in tokens[index + 1].strip("()").split()]
                paths.append(("rect", layer, point[0], point[1], *values))
                index += 1
            elif token == "TAPER":
                pass
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                fail(f"path keyword {token} not handled: {part.strip()}")
            else:
                paths.append(("via", layer, point[0], point[1], token))
                layer = None
            index += 1
    return paths


def encode(net, paths, tech):
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer = tech.findLayer(path[1]) if path[1] else None
        if path[0] == "seg":
            encoder.newPath(layer, "ROUTED")
            for x, y, extension in ((path[2], path[3], path[6]), (path[4], path[5], path[7])):
                if extension is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, extension)
        elif path[0] == "rect":
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(path[2], path[3])
            encoder.addRect(*path[4:8])
        else:
            via = tech.findVia(path[4])
            if via is None:
                fail(f"via {path[4]} is not a technology via")
            encoder.newPath(via.getBottomLayer(), "ROUTED")
            encoder.addPoint(path[2], path[3])
            encoder.addTechVia(via)
    encoder.end()
    return wire


# ----------------------------------------------------------------------------
# Geometry of paths, for trimming and anchors
# ----------------------------------------------------------------------------

def path_boxes(path, tech):
    if path[0] == "seg":
        half = tech.findLayer(path[1]).getWidth() // 2
        _, layer, xa, ya, xb, yb, ea, eb = path
        ea = half if ea is None else ea
        eb = half if eb is None else eb
        if (xa, ya) > (xb, yb):
            xa, ya, xb, yb, ea, eb = xb, yb, xa, ya, eb, ea
        if ya == yb:
            return [(layer, xa - ea, ya - half, xb + eb, yb + half)]
        return [(layer, xa - half, ya - ea, xb + half, yb + eb)]
    if path[0] == "rect":
        x, y = path[2], path[3]
        return [(path[1], x + path[4], y + path[5], x + path[6], y + path[7])]
    boxes = []
    for box in tech.findVia(path[4]).getBoxes():
        boxes.append((box.getTechLayer().getName(), path[2] + box.xMin(), path[3] + box.yMin(),
                      path[2] + box.xMax(), path[3] + box.yMax()))
    return boxes


def path_layers(path, tech):
    return {box[0] for box in path_boxes(path, tech)}


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def iterm_boxes(iterm):
    layers = set()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
    bbox = iterm.getBBox()
    return [(layer, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()) for layer in sorted(layers)]


def trim(paths, removed_pins, kept_pins, tech, keep_held=False):
    """Drops the wiring that only served pins which have left the net. A path
    on the changed layers goes when the remaining pins stay joined without
    it; metal that lands a held via stays."""
    boxes = [path_boxes(path, tech) for path in paths]
    count = len(paths)
    changed = [path_layers(path, tech) <= set(CHANGED_LAYERS) for path in paths]
    adjacent = [[j for j in range(count) if j != i and any(touches(a, b) for a in boxes[i] for b in boxes[j])]
                for i in range(count)]
    landing = [paths[i][0] != "via" and any(not changed[j] and paths[j][0] == "via" for j in adjacent[i])
               for i in range(count)]
    on_pin = [[i for i in range(count) if any(touches(a, p) for a in boxes[i] for p in pin)] for pin in kept_pins]
    if keep_held:
        on_pin.append([i for i in range(count) if not changed[i]])

    def joined(alive):
        if len(on_pin) < 2:
            return True
        start = [i for i in on_pin[0] if alive[i]]
        seen = set(start)
        frontier = list(start)
        while frontier:
            i = frontier.pop()
            for j in adjacent[i]:
                if alive[j] and j not in seen:
                    seen.add(j)
                    frontier.append(j)
        return all(any(i in seen for i in pin) for pin in on_pin[1:])

    alive = [True] * count
    if not joined(alive):
        fail("the remaining pins are not joined before trimming")
    order = []
    frontier = [i for i in range(count) if any(touches(a, p) for a in boxes[i] for pin in removed_pins for p in pin)]
    seen = set(frontier)
    while frontier:
        i = frontier.pop(0)
        order.append(i)
        for j in adjacent[i]:
            if j not in seen and changed[j]:
                seen.add(j)
                frontier.append(j)
    progress = True
    while progress:
        progress = False
        for i in order:
            if not alive[i] or not changed[i] or landing[i]:
                continue
            alive[i] = False
            if joined(alive):
                progress = True
            else:
                alive[i] = True

    # A patch stays while the metal it pads for stays
    for i in range(count):
        if not alive[i] and paths[i][0] == "rect" and any(alive[j] for j in adjacent[i]):
            alive[i] = True
    return [p for i, p in enumerate(paths) if alive[i]], [p for i, p in enumerate(paths) if not alive[i]]


# ============================================================================
# Stage edit: the netlist change on the start database
# ============================================================================

def stage_edit():
    tech, design = load(START_ODB)
    block = design.getBlock()
    dbtech = block.getTech() if hasattr(block, "getTech") else tech.getDB().getTech()

    # Tapped nets and their drivers as in release 1.1
    nets = {}
    for key, (name, driver, pin) in TAPPED.items():
        net = find_net(block, name)
        inst = find_inst(block, driver)
        if net is None or inst is None:
            fail(f"{key}: net {name} or driver {driver} is missing from the start")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            fail(f"{key}: {driver}/{pin} does not drive {name} in the start")
        nets[key] = net

    # Pins that leave a net: spare inputs on their ties, moved pins
    left = {}
    new_nets = []
    for inst_name, pin, target in CONNECT + MOVE:
        inst = find_inst(block, inst_name)
        if inst is None:
            fail(f"instance {inst_name} is missing")
        iterm = inst.findITerm(pin)
        old = iterm.getNet()

        # Spares and their ties are don't-touch: lift it for the edit only
        untouched = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        if old is not None and old.isDoNotTouch():
            old.setDoNotTouch(False)
        if old is not None:
            if not inst_name.startswith("spare_") or old.getName().startswith("spare_"):
                left.setdefault(def_name(old.getName()), []).append((inst_name, pin, iterm_boxes(iterm)))
            else:
                fail(f"{inst_name}/{pin} is on {old.getName()}, not on a tie or its own net")
            iterm.disconnect()
        if target in TAPPED:
            net = nets[target]
        else:
            net = find_net(block, target)
            if net is None:
                net = odb.dbNet_create(block, target)
                net.setSigType("SIGNAL")
                new_nets.append(target)
        if net.isDoNotTouch():
            fail(f"{target} is don't-touch")
        iterm.connect(net)
        inst.setDoNotTouch(untouched)

    # Wiring of each net that lost a pin, trimmed back to what its remaining
    # pins still need
    routing = read_def_routing(START_DEF, list(left) + [def_name(n.getName()) for n in nets.values()])
    rerouted = []
    trimmed = {}
    added = {(find_inst(block, i).getName(), p) for i, p, t in CONNECT + MOVE}
    handed = {}
    moved_to = {find_inst(block, i).getName(): t for i, p, t in MOVE}
    for name, pins in sorted(left.items()):
        net = find_net(block, name)
        paths = routing.get(name, [])
        kept_iterms = [it for it in net.getITerms()
                       if (it.getInst().getName(), it.getMTerm().getName()) not in added]
        kept_pins = [iterm_boxes(it) for it in kept_iterms]

        # A net left with its driver alone, whose held wiring ran to a moved
        # pin, hands that wiring to the moved pin's new net: the driver's own
        # stack is dropped and the driver's net is routed again whole. The new
        # net keeps the inherited wiring on the moved pin and is routed from
        # its spare to that pin, so no held shape is left floating.
        moved = [p for p in pins if p[0] in moved_to or find_inst(block, p[0]).getName() in moved_to]
        held = [p for p in paths if not path_layers(p, dbtech) <= set(CHANGED_LAYERS)]
        if held and len(kept_iterms) == 1 and kept_iterms[0].isOutputSignal() and len(moved) == 1 and len(pins) == 1:
            target = moved_to[find_inst(block, moved[0][0]).getName()]
            inherited, dropped = trim(paths, [kept_pins[0]], [moved[0][2]], dbtech, keep_held=True)
            if net.getWire():
                odb.dbWire_destroy(net.getWire())
            rerouted.append(name)
            trimmed[name] = {"kept": [], "removed": paths}
            new_net = find_net(block, target)
            encode(new_net, inherited, dbtech)
            handed[target] = {"from": name, "inherited": inherited}
            continue
        kept, removed = trim(paths, [p[2] for p in pins], kept_pins, dbtech)
        if net.getWire():
            odb.dbWire_destroy(net.getWire())

        # A net with no held shape is routed again whole, which leaves the
        # router free at the pins that changed net
        held = [p for p in paths if not path_layers(p, dbtech) <= set(CHANGED_LAYERS)]
        if not held:
            rerouted.append(name)
            trimmed[name] = {"kept": [], "removed": paths}
            continue
        encode(net, kept, dbtech)
        trimmed[name] = {"kept": kept, "removed": removed}

    # New loads of existing nets, routed as branches
    branches = {}
    for inst_name, pin, target in CONNECT:
        inst = find_inst(block, inst_name)
        iterm = inst.findITerm(pin)
        if target in TAPPED and iterm.getIoType() == "INPUT" and def_name(nets[target].getName()) not in rerouted:
            branches.setdefault(target, []).append([inst_name, pin])

    design.writeDb(os.path.join(WORK, "edited.odb"))
    design.writeDef(os.path.join(WORK, "edited.def"))
    write_json(os.path.join(WORK, "edit.json"), {
        "new_nets": new_nets,
        "rerouted": rerouted,
        "trimmed": trimmed,
        "branches": {key: {"net": def_name(nets[key].getName()), "loads": loads} for key, loads in branches.items()},
        "handed": handed,
        "left": {name: [[p[0], p[1]] for p in pins] for name, pins in left.items()},
    })
    print(f"ECO edit: {len(CONNECT)} spare pins, {len(MOVE)} moved pins, {len(new_nets)} new nets, "
          f"{len(rerouted)} nets to reroute, {len(trimmed)} trimmed, {len(branches)} tapped nets", flush=True)


# ============================================================================
# Stage route: new wiring in a scratch copy with every other wire held
# ============================================================================

def subtract(box, windows):
    pieces = [box]
    for wx1, wy1, wx2, wy2 in windows:
        result = []
        for x1, y1, x2, y2 in pieces:
            if wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1:
                result.append((x1, y1, x2, y2))
                continue
            if x1 < wx1:
                result.append((x1, y1, wx1, y2))
            if wx2 < x2:
                result.append((wx2, y1, x2, y2))
            if y1 < wy1:
                result.append((max(x1, wx1), y1, min(x2, wx2), wy1))
            if wy2 < y2:
                result.append((max(x1, wx1), wy2, min(x2, wx2), y2))
        pieces = result
    return pieces


def nearest_anchors(paths, loads_boxes, tech, count=3):
    """Short pieces of the net's wires on Metal2 to Metal4 nearest to the
    loads, each cut round its nearest point; the router may land on any.
    Patches and vias are left out: extraction joins a branch that ends on a
    wire, but not one that ends inside a patch."""
    xs = [(b[1] + b[3]) / 2 for boxes in loads_boxes for b in boxes]
    ys = [(b[2] + b[4]) / 2 for boxes in loads_boxes for b in boxes]
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    candidates = []
    others = [(p[2], p[3]) for p in paths if p[0] != "seg"]
    for path in paths:
        if path[0] != "seg" or path[1] not in PIN_LAYERS:
            continue
        for box in path_boxes(path, tech):
            px = min(max(cx, box[1]), box[3])
            py = min(max(cy, box[2]), box[4])
            clear = all(abs(px - x) + abs(py - y) > CLEARANCE for x, y in others)
            candidates.append((not clear, abs(px - cx) + abs(py - cy), box, px, py))
    candidates.sort(key=lambda c: c[:2])
    candidates = [c[1:] for c in candidates]
    chosen = []
    reach = 600
    for distance, box, px, py in candidates:
        if any(abs(px - c["x"]) + abs(py - c["y"]) < 3000 for c in chosen):
            continue
        layer, x1, y1, x2, y2 = box
        if x2 - x1 > y2 - y1:
            x1, x2 = max(x1, int(px) - reach), min(x2, int(px) + reach)
        else:
            y1, y2 = max(y1, int(py) - reach), min(y2, int(py) + reach)
        chosen.append({"layer": layer, "box": [x1, y1, x2, y2], "x": px, "y": py, "distance_um": distance / 1000})
        if len(chosen) == count:
            break
    return chosen


def stage_route():
    edit = read_json(os.path.join(WORK, "edit.json"))

    # The copy comes from DEF: from the database, the router's last step
    # crashes on the access points that the flow stored there
    tech, design = load(os.path.join(WORK, "edited.def"))
    block = design.getBlock()
    dbtech = tech.getDB().getTech()

    # Nets that the router may touch
    route = set(edit["new_nets"]) | set(edit["rerouted"])
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
        net.clearGuides()

    # Branches: each tapped net's new loads move onto a net of their own,
    # which ends on a pin laid over the piece of old wire nearest to them.
    # The old wire is held like any other, less a window round that pin, so
    # that the branch can land there without a short.
    routing = read_def_routing(START_DEF, [b["net"] for b in edit["branches"].values()])
    anchors = {}
    windows = {}
    for key, branch in sorted(edit["branches"].items()):
        name = branch["net"]
        paths = edit["trimmed"][name]["kept"] if name in edit["trimmed"] else routing.get(name, [])
        paths = [tuple(p) for p in paths]
        loads = [find_inst(block, i).findITerm(p) for i, p in branch["loads"]]
        choices = nearest_anchors(paths, [iterm_boxes(it) for it in loads], dbtech)
        if not choices:
            fail(f"{key}: no wire on Metal2 to Metal4 to tap on {name}")
        temp = odb.dbNet_create(block, f"eco_branch_{key}")
        temp.setSigType("SIGNAL")
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(temp)
        # The old metal inside each window becomes the branch's pin, so that
        # no other net can pass there
        bterm = odb.dbBTerm_create(temp, f"eco_anchor_{key}")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        bpin.setPlacementStatus("FIRM")
        own = [w for w in (c["box"] for c in choices)]
        own = [(x1 - WINDOW, y1 - WINDOW, x2 + WINDOW, y2 + WINDOW) for x1, y1, x2, y2 in own]
        windows.setdefault(name, []).extend(own)
        pieces = set()
        for path in paths:
            if path[0] != "seg":
                continue
            for layer, x1, y1, x2, y2 in path_boxes(path, dbtech):
                if layer not in PIN_LAYERS:
                    continue
                for wx1, wy1, wx2, wy2 in own:
                    box = (max(x1, wx1), max(y1, wy1), min(x2, wx2), min(y2, wy2))
                    if box[0] < box[2] and box[1] < box[3]:
                        pieces.add((layer, *box))
        for layer, *box in sorted(pieces):
            odb.dbBox_create(bpin, dbtech.findLayer(layer), *box)
        anchors[key] = choices
        route.add(temp.getName())

    # Inherited wiring is held as a net of its own in this copy, so that the
    # new net is routed to its moved pin beside it
    for name, hand in edit.get("handed", {}).items():
        net = find_net(block, name)
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
        held_net = odb.dbNet_create(block, f"eco_held_{name}")
        held_net.setSigType("SIGNAL")
        swire = odb.dbSWire_create(held_net, "FIXED")
        for path in hand["inherited"]:
            for layer, x1, y1, x2, y2 in path_boxes(tuple(path), dbtech):
                odb.dbSBox_create(swire, dbtech.findLayer(layer), x1, y1, x2, y2, "NONE")
        held_net.setSpecial()

    # Every other net is held: its wiring becomes special shapes
    held_names = [def_name(n.getName()) for n in block.getNets()
                  if def_name(n.getName()) not in route and not n.isSpecial()]
    held_routing = read_def_routing(START_DEF, held_names)
    for name, paths in edit["trimmed"].items():
        held_routing[name] = [tuple(p) for p in paths["kept"]]
    count = 0
    for name in held_names:
        net = find_net(block, name)
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
        paths = held_routing.get(name, [])
        if paths:
            swire = odb.dbSWire_create(net, "FIXED")
            for path in paths:
                for layer, x1, y1, x2, y2 in path_boxes(path, dbtech):
                    cut = windows.get(name, []) if layer in PIN_LAYERS else []
                    for box in subtract((x1, y1, x2, y2), cut):
                        odb.dbSBox_create(swire, dbtech.findLayer(layer), *box, "NONE")
                        count += 1
        net.setSpecial()
    print(f"ECO route: {len(held_names)} nets held as {count} fixed shapes, {len(route)} nets to route", flush=True)

    tcl(design, f"set_thread_count {THREADS}")
    tcl(design, f"set_routing_layers -signal Metal2-{ROUTE_TOP}")
    tcl(design, "global_route -allow_congestion -verbose")

    # Global routing skips a net with special wiring, so only now does the
    # inherited wiring go back to its net, where the router sees it as the
    # net's own fixed metal
    for name in edit.get("handed", {}):
        held_net = find_net(block, f"eco_held_{name}")
        swire = odb.dbSWire_create(find_net(block, name), "FIXED")
        for old in held_net.getSWires():
            for box in old.getWires():
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        odb.dbNet_destroy(held_net)
    tcl(design, f"detailed_route -droute_end_iter {ROUTE_ITERATIONS} "
                f"-output_drc {os.path.join(WORK, 'route_drc.rpt')} -verbose 1")
    # A short between a new net and its own inherited wiring, held here as
    # another net, is one piece of metal once spliced; any other is a fault
    with open(os.path.join(WORK, "route_drc.rpt")) as stream:
        reports = stream.read().split("violation type:")[1:]
    merged = [r for r in reports if any(set(re.findall(r"net:(\S+)", r)) == {name, f"eco_held_{name}"}
                                        for name in edit.get("handed", {}))]
    violations = len(reports) - len(merged)
    if merged:
        print(f"ECO route: {len(merged)} overlaps of new nets with their inherited wiring, joined in the splice")
    if violations:
        fail(f"the router left {violations} violations ({os.path.join(WORK, 'route_drc.rpt')})")
    design.writeDef(os.path.join(WORK, "routed.def"))
    write_json(os.path.join(WORK, "route.json"), {"anchors": anchors, "nets": sorted(route)})


# ============================================================================
# Stage splice: the new wiring into the edited database
# ============================================================================

def stage_splice():
    edit = read_json(os.path.join(WORK, "edit.json"))
    route = read_json(os.path.join(WORK, "route.json"))
    tech, design = load(os.path.join(WORK, "edited.odb"))
    block = design.getBlock()
    dbtech = tech.getDB().getTech()
    routed = read_def_routing(os.path.join(WORK, "routed.def"), route["nets"])

    for name in edit["new_nets"] + edit["rerouted"]:
        paths = routed.get(def_name(name))
        if not paths:
            fail(f"{name} was not routed")
        net = find_net(block, name)
        if name in edit.get("handed", {}):
            # The router may drop a via onto one that the inherited wiring
            # has at the same place, which would stack two cuts
            inherited = {(p[2], p[3], dbtech.findVia(p[4]).getBottomLayer().getName())
                         for p in edit["handed"][name]["inherited"] if p[0] == "via"}
            paths = [p for p in paths if not (p[0] == "via" and
                     (p[2], p[3], dbtech.findVia(p[4]).getBottomLayer().getName()) in inherited)]
            temp = odb.dbNet_create(block, f"eco_route_{name}")
            net.getWire().append(encode(temp, paths, dbtech))
            odb.dbNet_destroy(temp)
            continue
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
        encode(net, paths, dbtech)

    for key, branch in sorted(edit["branches"].items()):
        paths = routed.get(f"eco_branch_{key}")
        if not paths:
            fail(f"branch {key} was not routed")
        net = find_net(block, branch["net"])
        temp = odb.dbNet_create(block, f"eco_branch_{key}")
        wire = encode(temp, paths, dbtech)
        net.getWire().append(wire)
        odb.dbNet_destroy(temp)

    design.writeDb(os.path.join(WORK, "spliced.odb"))
    print(f"ECO splice: {len(edit['new_nets']) + len(edit['rerouted'])} nets routed, "
          f"{len(edit['branches'])} branches spliced", flush=True)


{"edit": stage_edit, "route": stage_route, "splice": stage_splice}[STAGE]()
