#!/usr/bin/env python3
# ============================================================================
# pad_list.py    Pad list of the chip from the final database
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PAD_COUNT = 72
MODES = ["func", "shift"]

# Supply nets of the pad ring and the rail each one feeds
RAILS = {
    "VDD":   "core, 1.2 V",
    "VSS":   "core ground",
    "IOVDD": "pad ring, 3.3 V",
    "IOVSS": "pad ring ground",
}

parser = argparse.ArgumentParser(description="Pad list from the final database and the mode SDCs")
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", required=True, help="folder of the written mode SDCs plywood_MODE.sdc")
parser.add_argument("--database", required=True, help="database name for the title line")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
arguments = parser.parse_args()

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])


def fail(message):
    print(f"pad_list: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Port constraints by mode
# ----------------------------------------------------------------------------
# The SDCs are those written by write_sdc, one port to a line. Commands that
# give no port budget are known and skipped, and any other line fails.
SKIPPED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_load",
           "set_driving_cell", "set_timing_derate", "set_false_path", "set_max_transition",
           "set_max_capacitance", "set_max_fanout"}
PORTS = r"\[get_ports \{([^}]+)\}\]"


def read_sdc(path):
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text().replace("\\\n", " ")
    found = {"periods": {}, "clocks": {}, "input": {}, "output": {}, "case": {}, "max_delay": {}}
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if match := re.fullmatch(r"create_clock -name (\S+) -period (\S+) " + PORTS, line):
            found["periods"][match.group(1)] = float(match.group(2))
            found["clocks"][match.group(3)] = match.group(1)
        elif match := re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] "
                                   r"-(min|max) -add_delay " + PORTS, line):
            kind, value, clock, bound, port = match.groups()
            found[kind].setdefault(port, {"clock": clock})[bound] = float(value)
        elif match := re.fullmatch(r"set_case_analysis (\S+) " + PORTS, line):
            found["case"][match.group(2)] = match.group(1)
        elif match := re.fullmatch(r"set_max_delay -ignore_clock_latency -from " + PORTS + r" (\S+)", line):
            found["max_delay"][match.group(1)] = float(match.group(2))
        elif command == "set_max_delay" and "[get_clocks" in line:
            continue
        elif command not in SKIPPED:
            fail(f"{path}:{number}: unparsed line: {line}")
    return found


constraints = {mode: read_sdc(Path(arguments.sdc) / f"plywood_{mode}.sdc") for mode in MODES}


def budget(port, mode):
    sdc = constraints[mode]
    if port in sdc["clocks"]:
        clock = sdc["clocks"][port]
        return clock, f"period {sdc['periods'][clock]:g}"
    if port in sdc["case"]:
        return "static", f"held at {sdc['case'][port]}"
    if port in sdc["input"]:
        delay = sdc["input"][port]
        return delay["clock"], f"arrival {delay['max']:.1f}, hold {delay['min']:.1f}"
    if port in sdc["output"]:
        delay = sdc["output"][port]
        valid = sdc["periods"][delay["clock"]] - delay["max"]
        hold = -delay["min"] or 0.0
        return delay["clock"], f"valid {valid:.1f}, hold {hold:.1f}"
    if port in sdc["max_delay"]:
        return "asynchronous", f"max delay {sdc['max_delay'][port]:.1f}"
    return "", "none"


# ----------------------------------------------------------------------------
# Pads of the database
# ----------------------------------------------------------------------------
if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} not found")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


pads = [inst for inst in block.getInsts()
        if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
bonds = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]
if len(pads) != PAD_COUNT or len(bonds) != PAD_COUNT:
    fail(f"{len(pads)} pad cells and {len(bonds)} bond pads found, {PAD_COUNT} expected")

rows = []
for pad in pads:
    x, y = centre(pad)
    side = min((x - die.xMin(), "west"), (die.xMax() - x, "east"),
               (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]

    # The bond pad in front of the pad cell carries the pad's net, supplies included.
    bond = min(bonds, key=lambda inst: (centre(inst)[0] - x) ** 2 + (centre(inst)[1] - y) ** 2)
    terms = [term for term in bond.getITerms() if term.getNet() is not None]
    if len(terms) != 1:
        fail(f"bond pad {bond.getName()} in front of {pad.getName()} has no single net")
    net = terms[0].getNet()
    bond_x, bond_y = centre(bond)

    row = {"side": side, "x_um": bond_x / micron, "y_um": bond_y / micron,
           "cell": pad.getMaster().getName(), "instance": pad.getName(), "signal": net.getName()}
    if net.getSigType() in ("POWER", "GROUND"):
        if net.getName() not in RAILS:
            fail(f"supply pad {pad.getName()} on unknown net {net.getName()}")
        row.update(direction=net.getSigType().lower(), domain=RAILS[net.getName()],
                   func="", shift="")
    else:
        port = block.findBTerm(net.getName())
        if port is None:
            fail(f"pad {pad.getName()} is on net {net.getName()}, which is no port")
        domains = []
        for mode in MODES:
            domain, text = budget(port.getName(), mode)
            row[mode] = text
            if domain and domain not in domains:
                domains.append(domain)
        if not domains:
            fail(f"port {port.getName()} has no constraint in any mode")
        clocks = [domain for domain in domains if domain not in ("static", "asynchronous")]
        domain = ", ".join(clocks) if clocks else domains[0]
        row.update(direction=port.getIoType().lower(), domain=domain)
    rows.append(row)

# ----------------------------------------------------------------------------
# Numbering
# ----------------------------------------------------------------------------
# Pad 1 is the north end of the west row, and numbers run counter-clockwise.
# The order along a side is that of the pad rows, west and east from south to
# north, north and south from west to east.
along = {"west": "y_um", "east": "y_um", "north": "x_um", "south": "x_um"}
counter_clockwise = [("west", True), ("south", False), ("east", False), ("north", True)]
number = 1
for side, reverse in counter_clockwise:
    members = sorted((row for row in rows if row["side"] == side), key=lambda row: row[along[side]])
    for order, row in enumerate(members, 1):
        row["order"] = order
    for row in (reversed(members) if reverse else members):
        row["number"] = number
        number += 1
rows.sort(key=lambda row: row["number"])

# ----------------------------------------------------------------------------
# CSV and reStructuredText
# ----------------------------------------------------------------------------
columns = ["number", "side", "order", "x_um", "y_um", "cell", "instance", "signal",
           "direction", "domain", "func", "shift"]
with open(arguments.csv, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=columns)
    writer.writeheader()
    for row in rows:
        writer.writerow({**row, "x_um": f"{row['x_um']:.2f}", "y_um": f"{row['y_um']:.2f}"})

commit = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"],
                        capture_output=True, text=True).stdout.strip()
if not commit:
    fail(f"no commit found in {ROOT}")

headings = ["Pad", "Side", "Order", "X (um)", "Y (um)", "Cell", "Signal", "Direction",
            "Clock or rail", "func budget (ns)", "shift budget (ns)"]
cells = [[str(row["number"]), row["side"], str(row["order"]), f"{row['x_um']:.2f}", f"{row['y_um']:.2f}",
          row["cell"].removeprefix("sg13g2_"), f"``{row['signal']}``", row["direction"], row["domain"],
          row["func"], row["shift"]] for row in rows]
widths = [max(len(text) for text in column) for column in zip(headings, *cells)]
rule = "   " + "  ".join("=" * width for width in widths)


def line(texts):
    return ("   " + "  ".join(text.ljust(width) for text, width in zip(texts, widths))).rstrip()


table = [f".. generated by make views (flow/views/pad_list.py) from commit {commit}, database {arguments.database}",
         "", ".. table:: Pads", "", rule, line(headings), rule]
table += [line(texts) for texts in cells]
table.append(rule)
Path(arguments.rst).write_text("\n".join(table) + "\n")
print(f"pad_list: {len(rows)} pads written to {arguments.csv} and {arguments.rst}")
