#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Targets from the plan
# ----------------------------------------------------------------------------
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
UTILIZATION_PCT = 52.0
# Placement repair and the scan chains move the standard-cell area by a few
# percent from run to run, and 5% of it is about 1.2 points here. The outline is
# derived from a measured run, so a run outside this band means it must be
# derived again.
UTILIZATION_TOLERANCE_PCT = 1.5
# The target holds for the routed chip. Clock trees, hold and repair buffers
# grew the standard-cell area from 765,475 um2 placed to 872,853 um2 routed in
# run 6, so a placed database is judged on its area times that growth.
ROUTED_GROWTH = 872853.0 / 765475.0
KEEP_OUT_UM = 20.0
BANK_CHANNEL_UM = 100.0
MIN_DIE_HEIGHT_UM = 2400.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Chain: clock domain of its flops. Chains 0 to 2 differ in length by at most
# one synchronizer pair, which is never split.
SCAN_CHAINS = {0: "core", 1: "core", 2: "core", 3: "io"}
CHAIN_BALANCE_FLOPS = 2
CLOCK_PADS = {"u_pad_core_clk": "core", "u_pad_io_clk": "io"}
FIRST_STAGE = re.compile(r"\.stage1_q(\\?\[\d+\\?\])?\$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def bus(name, high, low):
    return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


PAD_SIDES = {
    "west": {"ports": bus("hit_data", 15, 0) + bus("hit_type", 1, 0) + ["hit_valid", "hit_ready"],
             "io_pairs": 1, "core_pairs": 0},
    "east": {"ports": bus("peak_data", 15, 0) + ["peak_valid", "peak_ready"],
             "io_pairs": 2, "core_pairs": 0},
    "north": {"ports": ["io_clk", "rst_n", "status", "scan_en"] + bus("scan_in", 1, 0) + bus("scan_out", 1, 0),
              "io_pairs": 1, "core_pairs": 2},
    "south": {"ports": ["core_clk", "test_mode"] + bus("scan_in", 3, 2) + bus("scan_out", 3, 2),
              "io_pairs": 1, "core_pairs": 3},
}
MID_SIDE_PORTS = {"io_clk": "north", "core_clk": "south"}
SUPPLY_PADS = {"sg13g2_IOPadIOVdd": "io", "sg13g2_IOPadIOVss": "io",
               "sg13g2_IOPadVdd": "core", "sg13g2_IOPadVss": "core"}

# Slot: column, position from the north, pin edge
SRAM_SLOTS = {
    "hit_fifo": ("west", 0, "south"), "bank0": ("west", 1, "south"), "bank1": ("west", 2, "north"),
    "bank2": ("west", 3, "south"), "bank3": ("west", 4, "north"),
    "peak_fifo": ("east", 0, "south"), "bank4": ("east", 1, "south"), "bank5": ("east", 2, "north"),
    "bank6": ("east", 3, "south"), "bank7": ("east", 4, "north"),
}
PIN_EDGE_ORIENTATIONS = {"south": {"R0", "MY"}, "north": {"MX", "R180"}}

SETTINGS = ["DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "POST_FLOORPLAN_TCL"]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures.append(name)


def read_settings(config, overrides):
    makefile = f"include {config}\nprint:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "print", *overrides],
                            input=makefile, text=True, capture_output=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# A hook may source scripts beside it; the command counts wherever it runs
def hook_runs(hook, command, depth=0):
    if not hook or not os.path.isfile(hook) or depth > 3:
        return False
    text = open(hook).read()
    if re.search(rf"^\s*{command}\b", text, re.M):
        return True
    folder = os.path.dirname(hook)
    for name in re.findall(r"^\s*source\s+\S*?([\w.]+\.tcl)\]?\s*$", text, re.M):
        if hook_runs(os.path.join(folder, name), command, depth + 1):
            return True
    return False


def check_settings(values):
    die = [float(v) for v in values["DIE_AREA"].split()]
    core = [float(v) for v in values["CORE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    report(height > width and height >= MIN_DIE_HEIGHT_UM, "settings.outline",
           f"die {width:.2f} x {height:.2f} um, long sides west and east, at least {MIN_DIE_HEIGHT_UM:.0f} um tall")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report(min(margins) >= 320.0, "settings.pad_ring", f"core {min(margins):.2f} um or more from the die edge")

    halo = [float(v) for v in values["MACRO_PLACE_HALO"].split()]
    report(halo == [KEEP_OUT_UM, KEEP_OUT_UM], "settings.keep_out", f"MACRO_PLACE_HALO {values['MACRO_PLACE_HALO']}")

    layers = [values["MIN_ROUTING_LAYER"], values["MAX_ROUTING_LAYER"]]
    report(all(layer in SIGNAL_LAYERS for layer in layers), "settings.layers",
           f"signals on {layers[0]} to {layers[1]}")

    hook = values["POST_FLOORPLAN_TCL"]
    report(hook_runs(hook, "scan_replace"), "settings.scan",
           f"scan_replace in POST_FLOORPLAN_TCL {hook or '(unset)'} or a script it sources")


def check_pad_list(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                listed[fields[1]] = fields[0]
    wrong = [f"{pad_name(port)} on {listed.get(pad_name(port), 'no side')}"
             for side, target in PAD_SIDES.items() for port in target["ports"]
             if listed.get(pad_name(port)) != side]
    report(not wrong, "settings.pad_list", ", ".join(wrong) or f"{len(listed)} pads, sides as planned")


def pad_name(port):
    return "u_pad_" + port.replace("[", "_").replace("]", "")


# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
def side_of(box, core):
    if box.yMin() >= core.yMax():
        return "north"
    if box.yMax() <= core.yMin():
        return "south"
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    return "core"


def check_design(odb, block):
    um = float(block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    report(die.dy() > die.dx() and die.dy() / um >= MIN_DIE_HEIGHT_UM, "outline",
           f"die {die.dx() / um:.2f} x {die.dy() / um:.2f} um")

    # Utilization
    in_core = [inst for inst in insts if inst.getMaster().getType() in ("CORE", "BLOCK")]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in in_core if inst.getMaster().getType() == "BLOCK")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in in_core)
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    has_tree = any(inst.getName().startswith("clkbuf_") for inst in insts)
    growth = 1.0 if has_tree else ROUTED_GROWTH
    expected_area = macro_area + (cell_area - macro_area) * growth
    expected = 100.0 * expected_area / (core.dx() * core.dy())
    needed = expected_area / (UTILIZATION_PCT / 100.0) / um ** 2 / 1e6
    stage = "with the clock tree" if has_tree else f"placed, {expected:.1f}% after {growth:.3f} times the cell area"
    report(abs(expected - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
           f"{utilization:.1f}% of the core ({stage}) against {UTILIZATION_PCT:.0f} +/- "
           f"{UTILIZATION_TOLERANCE_PCT}% routed ({UTILIZATION_PCT:.0f}% needs a core of {needed:.3f} mm2)")

    # SRAM slots
    srams = {}
    for inst in insts:
        if inst.getMaster().getName() != SRAM:
            continue
        name = inst.getName()
        bank = re.search(r"gen_bank\D*(\d+)", name)
        slot = "hit_fifo" if "u_hit_fifo" in name else "peak_fifo" if "u_peak_fifo" in name else \
            f"bank{bank.group(1)}" if bank else name
        srams[slot] = inst
    report(sorted(srams) == sorted(SRAM_SLOTS), "sram.count", f"{len(srams)} SRAMs: {', '.join(sorted(srams))}")

    core_center = (core.xMin() + core.xMax()) / 2
    wrong = []
    for slot, (column, order, pins) in SRAM_SLOTS.items():
        inst = srams.get(slot)
        if inst is None:
            continue
        box = inst.getBBox()
        if ((box.xMin() + box.xMax()) / 2 < core_center) != (column == "west"):
            wrong.append(f"{slot} not in the {column} column")
        if inst.getOrient() not in PIN_EDGE_ORIENTATIONS[pins]:
            wrong.append(f"{slot} {inst.getOrient()} with pins not {pins}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{slot} {inst.getPlacementStatus()}")
        above = [s for s, (c, o, _) in SRAM_SLOTS.items() if c == column and o == order - 1 and s in srams]
        if above and srams[above[0]].getBBox().yMin() < box.yMax():
            wrong.append(f"{slot} not below {above[0]}")
    report(not wrong, "sram.slots", ", ".join(wrong) or "columns, order and pin edges as planned")

    # Channels, back gaps and keep-outs
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    wrong = []
    for column in ("west", "east"):
        stack = sorted((o, s) for s, (c, o, _) in SRAM_SLOTS.items() if c == column and s in srams)
        for (_, upper), (_, lower) in zip(stack, stack[1:]):
            top, bottom = srams[upper].getBBox(), srams[lower].getBBox()
            gap = (top.yMin() - bottom.yMax()) / um
            if SRAM_SLOTS[upper][2] == "south" and SRAM_SLOTS[lower][2] == "north":
                if gap < BANK_CHANNEL_UM:
                    wrong.append(f"channel {upper}/{lower} {gap:.1f} um")
            elif SRAM_SLOTS[upper][2] == "north" and SRAM_SLOTS[lower][2] == "south":
                covered = any(b.xMin() <= top.xMin() and b.xMax() >= top.xMax() and
                              b.yMin() <= bottom.yMax() and b.yMax() >= top.yMin() for b in blockages)
                if not covered:
                    wrong.append(f"back gap {upper}/{lower} not blocked")
    report(not wrong, "sram.channels", ", ".join(wrong) or f"pin channels {BANK_CHANNEL_UM:.0f} um or more, back gaps blocked")

    keep_out = int(KEEP_OUT_UM * um)
    intruders = []
    for inst in insts:
        if inst.getMaster().getType() != "CORE":
            continue
        box = inst.getBBox()
        for slot, sram in srams.items():
            halo = sram.getBBox()
            if (box.xMax() > halo.xMin() - keep_out and box.xMin() < halo.xMax() + keep_out and
                    box.yMax() > halo.yMin() - keep_out and box.yMin() < halo.yMax() + keep_out):
                intruders.append(f"{inst.getName()} by {slot}")
    report(not intruders, "sram.keep_out", ", ".join(intruders[:5]) or f"no cell within {KEEP_OUT_UM:.0f} um of an SRAM")

    # Pads and pins
    pads = {inst.getName(): inst for inst in insts if inst.getMaster().isPad()}
    wrong = []
    for side, target in PAD_SIDES.items():
        for port in target["ports"]:
            pad = pads.get(pad_name(port))
            bterm = block.findBTerm(port)
            if pad is None or bterm is None:
                wrong.append(f"{port} has no pad or terminal")
                continue
            if side_of(pad.getBBox(), core) != side:
                wrong.append(f"{pad.getName()} on {side_of(pad.getBBox(), core)}")
            if side_of(bterm.getBBox(), core) != side:
                wrong.append(f"terminal {port} on {side_of(bterm.getBBox(), core)}")
        for kind in ("io", "core"):
            count = sum(1 for pad in pads.values() if SUPPLY_PADS.get(pad.getMaster().getName()) == kind and
                        side_of(pad.getBBox(), core) == side)
            if count != 2 * target[f"{kind}_pairs"]:
                wrong.append(f"{count} {kind} supply pads on {side}")
    report(not wrong, "pads.sides", ", ".join(wrong) or "signal pads, terminals and supply pairs as planned")

    wrong = []
    for port, side in MID_SIDE_PORTS.items():
        pad = pads.get(pad_name(port))
        if pad is None:
            continue
        row = [p for p in pads.values() if p.getMaster().getType().startswith("PAD") and
               p.getMaster().getType() != "PAD_SPACER" and side_of(p.getBBox(), core) == side]
        pitch = (die.dx() - 2 * 320 * um) / len(row)
        offset = (pad.getBBox().xMin() + pad.getBBox().xMax()) / 2 - (die.xMin() + die.xMax()) / 2
        if abs(offset) > pitch:
            wrong.append(f"{port} {offset / um:.0f} um from mid-{side}")
    report(not wrong, "pads.clocks", ", ".join(wrong) or "io_clk mid-north and core_clk mid-south")

    # Scan
    flops = [inst for inst in insts if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report(flops and not plain, "scan.flops", f"{len(flops) - len(plain)} scan flops, {len(plain)} without scan "
           + " ".join(plain[:3]))
    check_chains(block, [inst for inst in flops if inst.getName() not in plain])

    # Routing layers
    layers = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT):
                layers.add(decoder.getLayer().getName())
    if layers:
        report(layers <= set(SIGNAL_LAYERS), "routing.layers", f"signal wires on {', '.join(sorted(layers))}")
    else:
        print(f"NOTE  {'routing.layers':<22} no signal wires yet, settings judged only")


def check_chains(block, scan_flops):
    drivers = {}

    def driver(iterm):
        net = iterm.getNet()
        if net is None:
            return None
        name = net.getName()
        if name not in drivers:
            drivers[name] = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        return drivers[name]

    def source(iterm):
        # Driver behind any buffers and delay cells that repair added
        while True:
            term = driver(iterm)
            if term is None or not BUFFER.match(term.getInst().getMaster().getName()):
                return term
            iterm = term.getInst().findITerm("A")

    domains = {}

    def domain(flop):
        iterm, seen = flop.findITerm("CLK"), []
        while True:
            net = iterm.getNet()
            if net is None:
                return None
            if net.getName() in domains:
                result = domains[net.getName()]
                break
            seen.append(net.getName())
            term = driver(iterm)
            if term is None:
                result = None
                break
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_slgcp"):
                iterm = inst.findITerm("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master):
                iterm = inst.findITerm("A")
            else:
                result = CLOCK_PADS.get(inst.getName())
                break
        domains.update({name: result for name in seen})
        return result

    def is_pin(term, inst_name, pin):
        return term is not None and term.getInst().getName() == inst_name and term.getMTerm().getName() == pin

    # Scan enable
    wrong = [flop.getName() for flop in scan_flops
             if not is_pin(source(flop.findITerm("SCE")), "u_pad_scan_en", "p2c")]
    report(not wrong, "scan.enable", f"{len(wrong)} scan flops with SCE not on scan_en " + " ".join(wrong[:3]))

    # Chains, traced back from each scan output pad
    flop_names = {flop.getName() for flop in scan_flops}
    chains = {}
    for chain, clock in SCAN_CHAINS.items():
        problems, order = [], []
        gate = source(block.findInst(f"u_pad_scan_out_{chain}").findITerm("c2p"))
        inputs = []
        if gate is None or not gate.getInst().getMaster().getName().startswith("sg13g2_and2_"):
            problems.append("scan_out pad not driven by an AND2 gate")
        else:
            inputs = [source(gate.getInst().findITerm(pin)) for pin in ("A", "B")]
            if not any(is_pin(term, "u_pad_test_mode", "p2c") for term in inputs):
                problems.append(f"gate {gate.getInst().getName()} not gated by test_mode")
        tails = [term for term in inputs if term is not None and term.getInst().getName() in flop_names]
        if inputs and len(tails) != 1:
            problems.append("gate not fed by exactly one scan flop")
        term = tails[0] if len(tails) == 1 else None
        seen = set()
        while term is not None:
            inst = term.getInst()
            if is_pin(term, f"u_pad_scan_in_{chain}", "p2c"):
                break
            if inst.getName() not in flop_names or term.getMTerm().getName() != "Q":
                problems.append(f"scan input of {order[0].getName() if order else '?'} driven by {inst.getName()}")
                break
            if inst.getName() in seen:
                problems.append(f"loop at {inst.getName()}")
                break
            seen.add(inst.getName())
            order.insert(0, inst)
            term = source(inst.findITerm("SCD"))
        if term is None and order:
            problems.append(f"scan input of {order[0].getName()} open")
        other = [flop.getName() for flop in order if domain(flop) != clock]
        if other:
            problems.append(f"{len(other)} flops not on the {clock} clock, such as {other[0]}")
        if order and FIRST_STAGE.search(order[-1].getName()):
            problems.append(f"ends on the first synchronizer stage {order[-1].getName()}")
        chains[chain] = order
        report(not problems, f"scan.chain{chain}", ", ".join(problems) or
               f"{len(order)} {clock} flops from scan_in[{chain}] to scan_out[{chain}] through a test_mode gate")

    # Every scan flop in exactly one chain, chains 0 to 2 balanced
    stitched = [flop.getName() for order in chains.values() for flop in order]
    io_flops = {flop.getName() for flop in scan_flops if domain(flop) == "io"}
    missing = flop_names - set(stitched)
    report(not missing and len(stitched) == len(set(stitched)), "scan.coverage",
           f"{len(set(stitched))} of {len(scan_flops)} scan flops in the chains, {len(io_flops)} of them on io_clk"
           + (f", missing {sorted(missing)[0]}" if missing else ""))
    lengths = [len(chains[chain]) for chain, clock in SCAN_CHAINS.items() if clock == "core"]
    report(max(lengths) - min(lengths) <= CHAIN_BALANCE_FLOPS, "scan.balance",
           f"core chains of {', '.join(map(str, lengths))} flops, within {CHAIN_BALANCE_FLOPS}")

    # Order written for the flush simulation
    if not os.path.exists(args.chains):
        report(False, "scan.order_file", f"{args.chains} not found")
        return
    written, chain = {}, None
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                written[chain] = []
            elif chain is not None and len(fields) == 1:
                written[chain].append(fields[0])
            else:
                sys.exit(f"check_floorplan: line not understood in {args.chains}: {line.strip()}")
    traced = {chain: [flop.getName().replace("\\", "") for flop in order] for chain, order in chains.items()}
    differ = [str(chain) for chain in SCAN_CHAINS if written.get(chain) != traced[chain]]
    report(not differ, "scan.order_file", f"chains {', '.join(differ)} differ from the database" if differ
           else f"{args.chains} matches the four chains")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
parser.add_argument("--odb", required=True)
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--pads", default="flow/pads.txt")
parser.add_argument("--set", action="append", default=[], metavar="VAR=VALUE", help="override a flow setting")
parser.add_argument("--chains", help="chain order file (default: scan_chains.txt beside the database)")
args = parser.parse_args()

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

if not os.path.exists(args.odb):
    sys.exit(f"check_floorplan: {args.odb} not found")
args.chains = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.txt")
check_settings(read_settings(os.path.abspath(args.config), args.set))
check_pad_list(args.pads)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
check_design(odb, database.getChip().getBlock())

print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
sys.exit(1 if failures else 0)
