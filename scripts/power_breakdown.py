#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Power by group, unit and clock branch
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_flush  # noqa: E402

NAME = "power_breakdown"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCKS = ["core_clk", "io_clk"]
SRAM_CELL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")
PAD_PATTERN = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
PHYSICAL_PATTERN = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|tapcell\w*)$")
TRUNK_PATTERN = re.compile(r"^clkbuf_(trunk|tap)\d*$")
CHANNEL_PATTERN = re.compile(r"^clkbuf_(core_clk|io_clk)_channel_\d+$")
SRAM_COPY_PATTERN = re.compile(r"^clkbuf_sram_\d+$")
GROUPS = ["clock network", "SRAMs", "flip-flops", "combinational", "pads", "fill, tap and antenna"]
TOLERANCE = 1e-9


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


# read_netlist reports through its own module's fail()
scan_flush.fail = fail


def milliwatts(watts):
    return watts * 1e3


# Fill and antenna cells give leakage of about -1e-18 W, which would print as -0.000
def figure(value, digits=3):
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Only what the breakdown needs: pin directions, clock pins and whether a cell
# holds a flop, a latch or a clock gate's statetable.

def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = 0
    for line in open(path, errors="replace"):
        text = line.strip()
        if cell is None:
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "clock_pins": set(), "kind": "logic"})
                cell_depth = depth
        elif pin is None:
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', text)
            if match:
                pin = match.group(2)
                pin_depth = depth
            elif re.match(r"(ff|ff_bank)\s*\(", text):
                cell["kind"] = "flop"
            elif re.match(r"latch\s*\(", text) and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif re.match(r"(statetable\s*\(|clock_gating_integrated_cell\s*:)", text):
                cell["kind"] = "gate"
        else:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and depth == pin_depth + 1:
                cell["pins"][pin] = match.group(1)
            if re.match(r"clock\s*:\s*true", text):
                cell["clock_pins"].add(pin)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def cell_kind(cell, library):
    if SRAM_PATTERN.match(cell):
        return "macro"
    if PAD_PATTERN.match(cell):
        return "pad"
    if PHYSICAL_PATTERN.match(cell):
        return "physical"
    if cell not in library:
        return None
    entry = library[cell]
    if entry["kind"] != "logic":
        return entry["kind"]
    if not any(direction == "output" for direction in entry["pins"].values()):
        return "physical"
    return "logic"


# Energy of one rising clock edge for a full write and a full read, from the
# clock pin's internal power under the enable conditions
def sram_energies(path):
    text = Path(path).read_text()
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]+)"', text)
    if unit is None or not unit.group(1).startswith("1e-12 * J/toggle"):
        fail(f"{path} gives no internal power unit of 1e-12 J/toggle")
    energies = {}
    for port, access in (("A", "write"), ("B", "read"), ("A", "read"), ("B", "write")):
        block = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)\s*\{{(.*?)\n\}}", text, re.S)
        if block is None:
            fail(f"{path} has no pin {port}_CLK")
        wanted = {f"{port}_MEN", f"{port}_WEN" if access == "write" else f"!{port}_WEN",
                  f"{port}_REN" if access == "read" else f"!{port}_REN"}
        for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                      r'values\s*\(\s*([-\d.eE]+)\s*\)', block.group(1)):
            if set(re.sub(r"\s+", "", when).split("&")) == wanted:
                energies[(port, access)] = float(value) * 1e-12
        if (port, access) not in energies:
            fail(f"{path}: no {access} energy on {port}_CLK")
    return energies


# ----------------------------------------------------------------------------
# Power table and activity
# ----------------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unparsed row: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed row: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not a number: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: the parts do not add up to the total: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} holds no instance")
    names = collections.Counter(row[0] for row in rows)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        fail(f"{path}: {len(twice)} instances stand twice, first {twice[0]}")
    return rows


# The sign-off file sets one array element a pin; the idle run writes a
# table of pin, density and duty
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    activity = {}
    pattern = re.compile(r'set "::\w+::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if path.endswith(".tsv"):
            fields = line.split("\t")
            if number == 1 and fields[0] == "pin":
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line: {line}")
            pin, density, duty = fields
        else:
            match = pattern.match(line)
            if match is None:
                continue
            pin, density, duty = match.groups()
            pin = re.sub(r"\\(.)", r"\1", pin)
        try:
            activity[pin] = (float(density), float(duty))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not activity:
        fail(f"{path} sets no pin activity")
    return activity


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip().lstrip("\\").strip() for part in expression[1:-1].split(",")]
    return [expression.lstrip("\\").strip()]


class Netlist:
    def __init__(self, path, library):
        self.instances = scan_flush.read_netlist(path)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.kinds = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            kind = cell_kind(cell, library)
            self.kinds[name] = kind
            directions = library.get(cell, {}).get("pins", {})
            for pin, expression in pins.items():
                if not expression:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    if kind not in ("pad", "physical"):
                        unknown.add(f"{cell}/{pin}")
                    continue
                for net in net_list(expression):
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        if unknown:
            fail(f"{len(unknown)} netlist pins have no direction in Liberty, first {sorted(unknown)[0]}")

    def clock_root(self, port):
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("sg13g2_IOPad") and net_list(pins.get("pad", ""))[0] == port:
                if not self.outputs[name]:
                    fail(f"pad {name} of {port} drives nothing")
                return name, self.outputs[name][0]
        fail(f"no pad cell on the {port} port")

    # The buffer chain above a net, to tell two enable nets of one source apart
    def source(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net
            name = driver[0]
            cell = self.instances[name][0]
            if not re.match(r"sg13g2_(buf|dlygate)", cell) or len(self.inputs[name]) != 1:
                return net
            net = self.inputs[name][0][1]
        return net


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# From each clock pad forward through every cell whose input sits on a clock
# net. A register or macro clock pin ends the walk, and a clock gate passes
# the clock on from CLK to GCLK. Each clock cell records its parent cell and
# the register and macro clock pins below it.

def trace_clocks(netlist, library, built=True):
    trees = {}
    data_uses = []
    for clock in CLOCKS:
        pad, root = netlist.clock_root(clock)
        parent = {}
        order = []
        sinks = collections.defaultdict(list)
        queue = collections.deque([(root, None)])
        seen = {root}
        while queue:
            net, driver = queue.popleft()
            for name, pin in netlist.loads[net]:
                kind = netlist.kinds[name]
                cell = netlist.instances[name][0]
                if kind in ("flop", "latch") and pin in library[cell]["clock_pins"]:
                    sinks[driver].append(name)
                elif kind == "macro":
                    sinks[driver].append(name)
                elif kind == "gate" and pin != "CLK":
                    data_uses.append(f"{name}/{pin}")
                elif kind in ("gate", "logic"):
                    if name in parent:
                        continue
                    parent[name] = driver
                    order.append(name)
                    for below in netlist.outputs[name]:
                        if below not in seen:
                            seen.add(below)
                            queue.append((below, name))
                elif kind != "physical":
                    data_uses.append(f"{name}/{pin}")
        if built and not order:
            fail(f"{clock} reaches no clock buffer from pad {pad}")
        trees[clock] = {"pad": pad, "parent": parent, "order": order, "sinks": sinks}
    return trees, data_uses


def sinks_below(tree):
    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name in reversed(tree["order"]):
        for sink in tree["sinks"].get(name, []):
            counts[name] += 1
            units[name][sink] += 1
        upper = tree["parent"][name]
        if upper is not None:
            counts[upper] += counts[name]
            units[upper].update(units[name])
    return counts, units


def nearest(tree, name, test):
    while name is not None:
        if test(name):
            return name
        name = tree["parent"][name]
    return None


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A unit is the RTL instance below u_core, one level deeper inside the
# accumulator and the peak path, and down to the bank in a generate loop.

def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split(".")
    path = parts[:-1]
    if len(path) < 2 or path[0] != "u_core":
        return None
    depth = 2
    if path[1] in ("u_accumulator", "u_peak_path") and len(path) > 2:
        depth = 3
        if path[2].startswith("gen_") and len(path) > 3:
            depth = 4
    return ".".join(path[:depth])


# Reverse breadth-first search from every register, clock gate and macro
# input: a combinational cell takes the unit of the first register that its
# output reaches. Clock cells are left out, and ties go to the register
# whose name sorts first.
def attribute(netlist, library, clock_cells):
    units = {}
    queue = collections.deque()
    for name in sorted(netlist.instances):
        kind = netlist.kinds[name]
        if kind in ("flop", "latch", "gate", "macro"):
            units[name] = unit_of(name) or "registers without a unit"
            queue.append(name)
    reached = {}
    while queue:
        name = queue.popleft()
        unit = units[name] if name in units else reached[name]
        cell = netlist.instances[name][0]
        kind = netlist.kinds[name]
        for pin, net in netlist.inputs[name]:
            if kind == "gate" and pin == "CLK":
                continue
            if kind in ("flop", "latch") and pin in library[cell]["clock_pins"]:
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            upper = driver[0]
            if netlist.kinds[upper] != "logic" or upper in clock_cells or upper in reached:
                continue
            reached[upper] = unit
            queue.append(upper)
    return reached


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, total):
        self.total = total
        self.lines = []
        self.rows = []

    def title(self, text):
        self.lines += ["", "-" * 78, text, "-" * 78]

    def text(self, *lines):
        self.lines += list(lines)

    def table(self, section, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        widths[0] = max(widths[0], 24)
        layout = "  ".join(f"{{:<{width}}}" if column == 0 else f"{{:>{width}}}"
                           for column, width in enumerate(widths))
        self.lines.append(layout.format(*header))
        self.rows.append(["section"] + [str(value) or section for value in header])
        for row in rows:
            self.lines.append(layout.format(*row))
            self.rows.append([section] + [str(value).strip() for value in row])


def power_row(name, entries, total, extra=()):
    internal = sum(entry[2] for entry in entries)
    switching = sum(entry[3] for entry in entries)
    leakage = sum(entry[4] for entry in entries)
    power = sum(entry[5] for entry in entries)
    return [name, len(entries), figure(milliwatts(internal)), figure(milliwatts(switching)),
            figure(milliwatts(leakage), 4), figure(milliwatts(power)),
            figure(100 * power / total, 1) if total else "-", *extra]


POWER_HEADER = ["", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]


def main():
    parser = argparse.ArgumentParser(description="Workload power by group, unit and clock branch")
    parser.add_argument("--instances", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same database")
    parser.add_argument("--activity", required=True,
                        help="pin activity the table was computed with (sign-off activity.tcl or a .tsv)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, typical corner")
    parser.add_argument("--sram-liberty", help="SRAM Liberty, typical corner")
    parser.add_argument("--title", default="workload", help="name of the activity in the report")
    parser.add_argument("--placed", action="store_true",
                        help="the database has no clock tree yet, so a clock pad may drive its sinks alone")
    parser.add_argument("--output", required=True, help="text report; a .csv is written beside it")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not arguments.sram_liberty:
        if not pdk:
            fail("PDK_ROOT must be set, or --sram-liberty given")
        arguments.sram_liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM_CELL}_typ_1p20V_25C.lib"
    if not arguments.liberty:
        if not flow:
            fail("FLOW_HOME must be set, or --liberty given")
        platform = Path(flow) / "platforms/ihp-sg13g2/lib"
        arguments.liberty = [str(platform / "sg13g2_stdcell_typ_1p20V_25C.lib"),
                             str(platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for path in arguments.liberty + [arguments.sram_liberty, arguments.netlist]:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Inputs
    library = {}
    for path in arguments.liberty + [arguments.sram_liberty]:
        read_liberty(path, library)
    rows = read_table(arguments.instances)
    activity = read_activity(arguments.activity)
    energies = sram_energies(arguments.sram_liberty)
    netlist = Netlist(arguments.netlist, library)
    total = sum(row[5] for row in rows)
    by_name = {row[0]: row for row in rows}

    # Every cell kind must be known, and every instance outside the netlist
    # must be one that has no connections (fill, pad ring)
    kinds = {}
    for name, cell, *_ in rows:
        kind = cell_kind(cell, library)
        if kind is None:
            fail(f"cell {cell} ({name}) is not classified")
        if name not in netlist.instances:
            if kind not in ("physical", "pad"):
                fail(f"{name} ({cell}) is in the power table but not in {arguments.netlist}")
        elif netlist.instances[name][0] != cell:
            fail(f"{name} is a {cell} in the table and a {netlist.instances[name][0]} in the netlist")
        kinds[name] = kind
    missing = [name for name, kind in netlist.kinds.items() if name not in by_name and kind != "physical"]
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the power table, first {missing[0]}")

    # Groups
    trees, data_uses = trace_clocks(netlist, library, not arguments.placed)
    clock_cells = {}
    for clock, tree in trees.items():
        for name in tree["order"]:
            clock_cells[name] = clock
    group_of = {}
    for name, kind in kinds.items():
        if kind == "pad":
            group_of[name] = "pads"
        elif name in clock_cells or kind == "gate":
            group_of[name] = "clock network"
        elif kind == "macro":
            group_of[name] = "SRAMs"
        elif kind in ("flop", "latch"):
            group_of[name] = "flip-flops"
        elif kind == "physical":
            group_of[name] = "fill, tap and antenna"
        else:
            group_of[name] = "combinational"
    grouped = collections.defaultdict(list)
    for row in rows:
        grouped[group_of[row[0]]].append(row)
    if abs(sum(sum(row[5] for row in grouped[group]) for group in GROUPS) - total) > TOLERANCE:
        fail("the groups do not add up to the table's total")

    report = Report(total)
    report.text(f"Power breakdown, {arguments.title}",
                f"power table  {arguments.instances}",
                f"netlist      {arguments.netlist}",
                f"activity     {arguments.activity}",
                f"total        {milliwatts(total):.3f} mW from {len(rows)} rows")

    report.title("1 Groups")
    report.text("Clock network cells are those whose output drives a clock net, so each net's",
                "switching power is charged to its driver. The clock pads stay with the pads.", "")
    group_rows = [power_row(group, grouped[group], total) for group in GROUPS]
    group_rows.append(power_row("total", rows, total))
    report.table("group", ["group"] + POWER_HEADER[1:], group_rows)
    if data_uses:
        report.text("", f"{len(data_uses)} clock net loads are data pins, first {data_uses[0]}")

    # Units
    reached = attribute(netlist, library, clock_cells)
    unit_rows = collections.defaultdict(lambda: collections.defaultdict(list))
    attributed = 0.0
    unattributed = []
    for row in rows:
        name = row[0]
        group = group_of[name]
        if group not in ("SRAMs", "flip-flops", "combinational"):
            continue
        unit = unit_of(name)
        if unit is None and group == "combinational":
            unit = reached.get(name)
            if unit is not None:
                attributed += row[5]
            else:
                unattributed.append(row)
                continue
        unit_rows[unit or "registers without a unit"][group].append(row)

    # Each clock cell's power spread evenly over the clock pins below it
    spread = collections.Counter()
    for clock, tree in trees.items():
        counts, below = sinks_below(tree)
        for name in tree["order"]:
            if counts[name] and name in by_name:
                share = by_name[name][5] / counts[name]
                for sink, count in below[name].items():
                    spread[unit_of(sink) or "registers without a unit"] += share * count

    report.title("2 Units")
    report.text("Cells without a unit in their name count with the unit of the first register,",
                "clock gate or SRAM that their output reaches through combinational cells. The",
                "scatter lanes hold no register of their own, so their logic counts with the",
                "crossbar registers it feeds. The clock column spreads each clock cell's power",
                "evenly over the clock pins below it and is not part of the unit's total.", "")
    header = ["unit", "cells", "SRAM mW", "flop mW", "logic mW", "total mW", "share %", "clock mW"]
    table = []
    for unit in sorted(unit_rows, key=lambda unit: -sum(row[5] for group in unit_rows[unit].values()
                                                       for row in group)):
        groups = unit_rows[unit]
        every = [row for group in groups.values() for row in group]
        power = sum(row[5] for row in every)
        table.append([unit, len(every),
                      *[f"{milliwatts(sum(row[5] for row in groups.get(group, []))):.3f}"
                        for group in ("SRAMs", "flip-flops", "combinational")],
                      f"{milliwatts(power):.3f}", f"{100 * power / total:.1f}",
                      f"{milliwatts(spread.get(unit, 0.0)):.3f}"])
    unattributed_power = sum(row[5] for row in unattributed)
    table.append(["unattributed logic", len(unattributed), "", "", f"{milliwatts(unattributed_power):.3f}",
                  f"{milliwatts(unattributed_power):.3f}", f"{100 * unattributed_power / total:.1f}", ""])
    for group in ("clock network", "pads", "fill, tap and antenna"):
        power = sum(row[5] for row in grouped[group])
        table.append([group, len(grouped[group]), "", "", "", figure(milliwatts(power)),
                      figure(100 * power / total, 1), ""])
    unit_total = sum(float(row[5]) for row in table) / 1e3
    if abs(unit_total - total) > 1e-5 + 1e-4 * total:
        fail(f"the unit table gives {milliwatts(unit_total):.3f} mW against {milliwatts(total):.3f} mW")
    report.table("unit", header, table)
    logic = sum(row[5] for row in grouped["combinational"])
    unnamed = attributed + unattributed_power
    report.text("",
                f"Unnamed logic {milliwatts(unnamed):.3f} mW: {milliwatts(attributed):.3f} mW attributed by reach, "
                f"{milliwatts(unattributed_power):.3f} mW unattributed "
                f"({100 * unattributed_power / logic if logic else 0:.1f}% of the combinational group, "
                f"{100 * unattributed_power / total:.2f}% of the total).")
    if unattributed:
        worst = sorted(unattributed, key=lambda row: -row[5])[:5]
        report.text("Largest unattributed cells: " + ", ".join(
            f"{row[0]} ({row[1]}, {milliwatts(row[5]):.4f} mW)" for row in worst))

    # Clock branches
    report.title("3 Clock network by branch")
    report.text("The trunk runs from the pad through the trunk buffer to the centre tap. Free",
                "branches are below the tap and behind no clock gate, split into the SRAM",
                "channel trees, the SRAM clock copies and the rest. Each gated branch is the",
                "gate and every clock cell below it up to the next gate.", "")
    branch_table = []
    gate_table = []
    for clock, tree in trees.items():
        counts, _ = sinks_below(tree)
        parts = collections.defaultdict(list)
        gates = collections.defaultdict(list)
        for name in tree["order"]:
            gate = nearest(tree, name, lambda cell: netlist.kinds[cell] == "gate")
            if TRUNK_PATTERN.match(name):
                parts["trunk"].append(by_name[name])
            elif gate is not None:
                gates[gate].append(by_name[name])
            elif nearest(tree, name, SRAM_COPY_PATTERN.match):
                parts["free, SRAM clock copies"].append(by_name[name])
            elif nearest(tree, name, CHANNEL_PATTERN.match):
                parts["free, channel trees"].append(by_name[name])
            else:
                parts["free, register tree"].append(by_name[name])
        if not parts["trunk"]:
            report.text(f"{clock}: no trunk or tap buffer found, so its trunk is the pad's own wire")
        for part in ("trunk", "free, register tree", "free, channel trees", "free, SRAM clock copies"):
            branch_table.append(power_row(f"{clock} {part}", parts[part], total))
        gated = [row for branch in gates.values() for row in branch]
        branch_table.append(power_row(f"{clock} gated ({len(gates)} gates)", gated, total))
        for gate in sorted(gates, key=lambda name: -sum(row[5] for row in gates[name])):
            upper = nearest(tree, tree["parent"][gate], lambda cell: netlist.kinds[cell] == "gate")
            gate_table.append([gate, clock, counts[gate], len(gates[gate]),
                               f"{milliwatts(sum(row[5] for row in gates[gate])):.4f}",
                               upper or "-"])
        for channel in sorted(name for name in tree["order"] if CHANNEL_PATTERN.match(name)):
            members = [by_name[name] for name in tree["order"]
                       if nearest(tree, name, CHANNEL_PATTERN.match) == channel
                       and nearest(tree, name, lambda cell: netlist.kinds[cell] == "gate") is None]
            report.text(f"{clock} channel driver {channel}: {counts[channel]} clock pins, "
                        f"{len(members)} cells, {milliwatts(sum(row[5] for row in members)):.3f} mW")
    clock_sum = sum(float(row[5]) for row in branch_table) / 1e3
    clock_group = sum(row[5] for row in grouped["clock network"])
    if abs(clock_sum - clock_group) > 1e-5 + 1e-4 * clock_group:
        fail(f"the clock branches give {milliwatts(clock_sum):.3f} mW against the group's "
             f"{milliwatts(clock_group):.3f} mW")
    report.text("")
    report.table("clock branch", ["branch"] + POWER_HEADER[1:], branch_table)
    report.text("", f"Each clock gate with the clock pins below it and its branch power:", "")
    report.table("clock gate", ["gate", "clock", "sinks", "cells", "branch mW", "gate above"], gate_table)

    # SRAMs
    report.title("4 SRAMs")
    report.text("The timer weights a read or write by the product of its enable pins' duties,",
                "so its figure is below the access energy. The estimate takes the accesses a",
                "second as an enable's duty times the rising edges a second of its port clock",
                "(half the clock pin's toggle rate), which holds for enables that change once a",
                "cycle from registers. Each access costs the clock pin's internal energy under",
                f"its enables at the typical corner, {energies[('A', 'write')] * 1e12:.4f} pJ a write "
                f"and {energies[('B', 'read')] * 1e12:.4f} pJ a read.",
                "Pin and leakage power beside the accesses is left out. The estimate column is",
                "an estimate, not a sign-off figure.", "")
    sram_table = []
    estimate_total = 0.0
    for name, row in sorted((row[0], row) for row in grouped["SRAMs"]):
        figures = []
        notes = []
        for port, access, enables in (("A", "write", ("MEN", "WEN")), ("B", "read", ("MEN", "REN"))):
            pins = [f"{name}.{port}_{enable}" for enable in enables] + [f"{name}.{port}_CLK"]
            absent = [pin for pin in pins if pin not in activity]
            if absent:
                fail(f"{arguments.activity} has no activity on {absent[0]}")
            duties = [activity[pin][1] for pin in pins[:2]]
            nets = [net_list(netlist.instances[name][1][f"{port}_{enable}"])[0] for enable in enables]
            if len({netlist.source(net) for net in nets}) != 1:
                notes.append(f"{port} enables from two sources, the lower duty taken")
            edges = activity[pins[2]][0] / 2
            rate = min(duties) * edges
            figures.append((rate, rate * energies[(port, access)]))
        estimate = figures[0][1] + figures[1][1]
        estimate_total += estimate
        sram_table.append([name, f"{milliwatts(row[5]):.3f}", f"{figures[0][0] / 1e6:.2f}",
                           f"{figures[1][0] / 1e6:.2f}", f"{milliwatts(estimate):.3f}",
                           "; ".join(notes) or "-"])
    sram_signoff = sum(row[5] for row in grouped["SRAMs"])
    sram_table.append(["total", f"{milliwatts(sram_signoff):.3f}", "", "",
                       f"{milliwatts(estimate_total):.3f}", ""])
    report.table("sram", ["SRAM", "timer mW", "writes/us", "reads/us", "estimate mW", "note"], sram_table)

    report.text("", f"{NAME}: total {milliwatts(total):.3f} mW, clock network {milliwatts(clock_group):.3f} mW, "
                    f"unattributed {milliwatts(unattributed_power):.3f} mW "
                    f"({100 * unattributed_power / total:.2f}%), SRAM estimate {milliwatts(estimate_total):.3f} mW")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(report.lines) + "\n")
    with open(output.with_suffix(".csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerows(report.rows)
    print("\n".join(report.lines))
    print(f"{NAME}: report {output}, table {output.with_suffix('.csv')}")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
