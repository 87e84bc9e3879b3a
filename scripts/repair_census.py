#!/usr/bin/env python3
# ============================================================================
# repair_census.py    Repair buffers and tie cells by cause
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

FANOUT_LIMIT = 8
STAGES = ("2_floorplan", "3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt", "6_final")

parser = argparse.ArgumentParser(description="Repair buffers and tie cells of a routed database by cause")
parser.add_argument("--odb", required=True, help="final database")
parser.add_argument("--stages", required=True, help="folder of the base run's stage databases")
parser.add_argument("--lists", help="folder for the instance lists of each group")
arguments = parser.parse_args()

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

REPAIR = re.compile(r"^(place|wire|rebuffer|fanout|load_slew|split|max_cap|max_length|input|output|sram_input|sram_output)\d+$")
HOLD = re.compile(r"^hold\d+$")
SCAN_TEST = re.compile(r"^inner_(scan_en|test_mode)$|^scan_enable$")
RESET = re.compile(r"rst_n|u_reset_")
DRAIN = re.compile(r"drain|channel_data|u_peak_path\.u_buffer\.|gen_assembly")
REGISTER = re.compile(r"^sg13g2_s?df")


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"repair_census: FAIL, {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"repair_census: FAIL, {path} holds no design")
    return database, database.getChip().getBlock()


# ----------------------------------------------------------------------------
# First stage of each instance
# ----------------------------------------------------------------------------
first_stage = {}
for stage in STAGES:
    database, block = read_block(os.path.join(arguments.stages, f"{stage}.odb"))
    for inst in block.getInsts():
        first_stage.setdefault(inst.getName(), stage)
    odb.dbDatabase.destroy(database)

database, block = read_block(arguments.odb)
um = float(block.getDbUnitsPerMicron())


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / um / um


def transparent(inst):
    name = inst.getName()
    return bool(REPAIR.match(name) or HOLD.match(name))


def signal_terms(inst, output):
    terms = []
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.isSpecial():
            continue
        if (term.isOutputSignal() if output else term.isInputSignal()):
            terms.append(term)
    return terms


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def is_antenna(term):
    return term.getInst().getMaster().getType() == "CORE_ANTENNACELL"


# Loads of a net, through repair and hold buffers
def sinks(net, found):
    for term in net.getITerms():
        if not term.isInputSignal() or is_antenna(term):
            continue
        inst = term.getInst()
        if transparent(inst):
            sinks(signal_terms(inst, True)[0].getNet(), found)
        else:
            found.append(term)
    for bterm in net.getBTerms():
        found.append(bterm)
    return found


def root_net(inst):
    net = signal_terms(inst, False)[0].getNet()
    while True:
        term = driver(net)
        if term is None or not transparent(term.getInst()):
            return net, term
        net = signal_terms(term.getInst(), False)[0].getNet()


def direct_loads(net):
    return [term for term in net.getITerms() if term.isInputSignal() and not is_antenna(term)] + list(net.getBTerms())


# Registers that a net reaches through at most a few levels of logic
def destinations(net, levels=12):
    found = collections.Counter()
    frontier = [net]
    seen = set()
    for _ in range(levels):
        following = []
        for current in frontier:
            for term in current.getITerms():
                inst = term.getInst()
                master = inst.getMaster()
                if term.isInputSignal() and master.isBlock():
                    found[inst.getName()] += 1
                    continue
                if not term.isInputSignal() or inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                if REGISTER.match(master.getName()):
                    found[re.sub(r"\\?\[\d+\\?\]|\$.*", "", inst.getName())] += 1
                elif master.getType() == "CORE":
                    following.extend(output.getNet() for output in signal_terms(inst, True))
        frontier = following
    return found


def drain_share(net):
    found = destinations(net)
    total = sum(found.values())
    return sum(count for name, count in found.items() if DRAIN.search(name)) / total if total else 0.0


def sram_pin_class(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.endswith("ADDR"):
        return "address"
    if base.endswith("DIN"):
        return "data in"
    if base.endswith("DOUT"):
        return "data out"
    return "enables"


# ----------------------------------------------------------------------------
# Repair buffers by root net
# ----------------------------------------------------------------------------
buffers = [inst for inst in block.getInsts() if REPAIR.match(inst.getName())]
roots = collections.defaultdict(list)
root_driver = {}
for inst in buffers:
    net, term = root_net(inst)
    roots[net.getName()].append(inst)
    root_driver[net.getName()] = (net, term)

# Series runs: a buffer that alone loads a repair buffer, or that is the only
# load of one
in_series = set()
for inst in buffers:
    output = signal_terms(inst, True)[0].getNet()
    loads = direct_loads(output)
    if len(loads) == 1 and hasattr(loads[0], "getInst") and REPAIR.match(loads[0].getInst().getName()):
        in_series.add(inst.getName())
        in_series.add(loads[0].getInst().getName())
chain_length = {}
for inst in buffers:
    name = inst.getName()
    if name not in in_series or name in chain_length:
        continue
    run = [inst]
    upper = driver(signal_terms(inst, False)[0].getNet())
    while upper is not None and upper.getInst().getName() in in_series and \
            len(direct_loads(signal_terms(upper.getInst(), True)[0].getNet())) == 1:
        run.insert(0, upper.getInst())
        upper = driver(signal_terms(upper.getInst(), False)[0].getNet())
    lower = inst
    while True:
        loads = direct_loads(signal_terms(lower, True)[0].getNet())
        if len(loads) != 1 or not hasattr(loads[0], "getInst") or loads[0].getInst().getName() not in in_series:
            break
        lower = loads[0].getInst()
        run.append(lower)
    for member in run:
        chain_length[member.getName()] = len(run)

groups = collections.OrderedDict((name, []) for name in (
    "scan enable, test mode", "reset", "SRAM address", "SRAM data in", "SRAM enables",
    "SRAM data out", "drain bus", "series chains", "long wires", "high fanout"))
floors = collections.Counter()
root_group = {}

for name, members in roots.items():
    net, term = root_driver[name]
    found = sinks(net, [])
    count = len(found)
    floor = max(0, math.ceil((count - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
    driver_name = term.getInst().getName() if term is not None else ""
    sram_pins = [sink.getMTerm().getName() for sink in found
                 if hasattr(sink, "getInst") and sink.getInst().getMaster().isBlock()]
    if SCAN_TEST.search(name):
        group = "scan enable, test mode"
    elif RESET.search(name) or RESET.search(driver_name) and "stage" in driver_name:
        group = "reset"
    elif term is not None and term.getInst().getMaster().isBlock():
        group = "SRAM data out"
    elif sram_pins:
        group = "SRAM " + sram_pin_class(sram_pins[0])
    elif DRAIN.search(name) or DRAIN.search(driver_name) or drain_share(net) >= 0.75:
        group = "drain bus"
    elif count <= FANOUT_LIMIT and all(chain_length.get(inst.getName(), 0) >= 3 for inst in members):
        group = "series chains"
    elif count <= FANOUT_LIMIT:
        group = "long wires"
    else:
        group = "high fanout"
    root_group[name] = (group, count, floor)
    groups[group].extend(members)
    floors[group] += floor

# ----------------------------------------------------------------------------
# Repair step of each buffer
# ----------------------------------------------------------------------------
def step(inst):
    name = inst.getName()
    stage = first_stage.get(name, "eco")
    kind = re.sub(r"\d+$", "", name)
    if stage == "3_3_place_gp":
        return "gpl repair_design"
    if stage == "3_4_place_resized":
        return "place repair_design" if kind != "rebuffer" else "place repair_timing"
    if stage == "4_1_cts":
        return "cts repair_timing" if kind == "rebuffer" else "cts repair_design"
    if stage == "5_1_grt":
        return "grt repair_timing" if kind == "rebuffer" else "grt repair_design"
    if stage == "eco":
        return "eco SRAM pins" if kind.startswith("sram_") else "eco"
    return stage


steps = ["gpl repair_design", "place repair_design", "place repair_timing", "cts repair_design",
         "cts repair_timing", "grt repair_design", "grt repair_timing", "eco SRAM pins"]
columns = ["gpl rd", "place rd", "place rt", "cts rd", "cts rt", "grt rd", "grt rt", "eco"]

print(f"Repair buffers of {arguments.odb}: {len(buffers)} in {len(roots)} root nets")
print()
print(f"{'group':<24} {'cells':>6} {'area um2':>9} {'roots':>6} {'floor':>6} {'excess':>7}  "
      + " ".join(f"{label:>8}" for label in columns))
total = collections.Counter()
for group, members in groups.items():
    by_step = collections.Counter(step(inst) for inst in members)
    group_roots = sum(1 for value in root_group.values() if value[0] == group)
    group_area = sum(area(inst) for inst in members)
    total.update({"cells": len(members), "area": group_area, "roots": group_roots, "floor": floors[group]})
    for label in steps:
        total[label] += by_step[label]
    print(f"{group:<24} {len(members):>6} {group_area:>9.0f} {group_roots:>6} {floors[group]:>6} "
          f"{len(members) - floors[group]:>7}  " + " ".join(f"{by_step[label]:>8}" for label in steps))
print(f"{'all':<24} {total['cells']:>6} {total['area']:>9.0f} {total['roots']:>6} {total['floor']:>6} "
      f"{total['cells'] - total['floor']:>7}  " + " ".join(f"{total[label]:>8}" for label in steps))
print()
print("Steps: rd repair_design, rt repair_timing; gpl is timing-driven global placement, eco the SRAM pin loop.")
print("Floor: the fewest buffers that bring every root net within the fanout limit of "
      f"{FANOUT_LIMIT}, ceil((loads - {FANOUT_LIMIT}) / {FANOUT_LIMIT - 1}).")
print()

print("Largest root nets")
print(f"{'net':<60} {'group':<22} {'loads':>6} {'cells':>6} {'floor':>6}")
for name in sorted(roots, key=lambda key: -len(roots[key]))[:15]:
    group, count, floor = root_group[name]
    print(f"{name[:60]:<60} {group:<22} {count:>6} {len(roots[name]):>6} {floor:>6}")
print()

runs = collections.Counter(chain_length.values())
print("Series runs of repair buffers (length: buffers)  "
      + "  ".join(f"{length}: {number}" for length, number in sorted(runs.items())))
print()

if arguments.lists:
    os.makedirs(arguments.lists, exist_ok=True)
    member_root = {inst.getName(): name for name, members in roots.items() for inst in members}
    for group, members in groups.items():
        file_name = re.sub(r"[^a-z]+", "_", group.lower()).strip("_") + ".txt"
        with open(os.path.join(arguments.lists, file_name), "w") as output:
            for inst in members:
                output.write(f"{inst.getName()}\t{step(inst)}\t{chain_length.get(inst.getName(), 0)}\t"
                             f"{member_root[inst.getName()]}\n")
    with open(os.path.join(arguments.lists, "roots.txt"), "w") as output:
        for name, (group, count, floor) in sorted(root_group.items(), key=lambda item: -len(roots[item[0]])):
            output.write(f"{name}\t{group}\t{count}\t{len(roots[name])}\t{floor}\n")

# ----------------------------------------------------------------------------
# Tie cells by load
# ----------------------------------------------------------------------------
ties = [inst for inst in block.getInsts() if re.match(r"sg13g2_tie(hi|lo)", inst.getMaster().getName())]
tie_groups = collections.Counter()
shared = collections.defaultdict(list)
for inst in ties:
    value = "hi" if "hi" in inst.getMaster().getName() else "lo"
    for term in direct_loads(signal_terms(inst, True)[0].getNet()):
        load = term.getInst()
        if load.getMaster().isBlock():
            pin = re.sub(r"\[\d+\]$", "", term.getMTerm().getName())
            kind = "SRAM " + re.sub(r"^[AB]_", "", pin)
        else:
            kind = f"{load.getMaster().getName()} {term.getMTerm().getName()}"
        tie_groups[(f"tie{value}", kind)] += 1

        # SRAM pins lie along one edge, so x alone orders them
        found, x, y = term.getAvgXY()
        shared[(load.getName(), value)].append(x / um)

print(f"Tie cells: {len(ties)}, {sum(area(inst) for inst in ties):.0f} um2")
print(f"{'cell':<8} {'load pin':<28} {'pins':>6}")
for (cell, kind), count in sorted(tie_groups.items()):
    print(f"{cell:<8} {kind:<28} {count:>6}")
print()

# Shared ties: pins of one load instance and one level, in order along the
# edge, taken eight at a time
spans = []
for positions in shared.values():
    positions.sort()
    for start in range(0, len(positions), FANOUT_LIMIT):
        chunk = positions[start:start + FANOUT_LIMIT]
        spans.append(chunk[-1] - chunk[0])
spans.sort()
print(f"With up to {FANOUT_LIMIT} pins of one instance on each tie cell: {len(spans)} tie cells, "
      f"pins spread over {spans[len(spans) // 2]:.1f} um (median) and {spans[-1]:.1f} um (widest)")
