#!/usr/bin/env python3
# ============================================================================
# hold_area.py    Hold-cell area as a share of the cell area
# ============================================================================

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 8.0

parser = argparse.ArgumentParser(description="Hold-cell area against the standard-cell area")
parser.add_argument("--odb", required=True, help="database after hold repair")
parser.add_argument("--flow-pattern", default=r"^hold\d+$",
                    help="instance names that repair_timing -hold gives its buffers")
parser.add_argument("--eco-pattern", default=r"^hold_eco\d+$",
                    help="instance names of the delay cells that the ECO puts at remaining hold endpoints")
arguments = parser.parse_args()

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])


def fail(message):
    print(f"hold_area: FAIL, {message}")
    sys.exit(1)


if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} not found")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{arguments.odb} holds no design")
block = database.getChip().getBlock()
um2 = float(block.getDbUnitsPerMicron()) ** 2

# ----------------------------------------------------------------------------
# Name patterns
# ----------------------------------------------------------------------------
# OpenROAD appends its block-wide instance counter to the name it is given,
# with no separator: repair_timing -hold makes hold<N>, and insert_buffer
# -buffer_name hold_eco in flow/eco.tcl makes hold_eco<N>. Repair buffers
# carry the names of repair_design, repair_timing -setup and the ECO's SRAM
# pin buffers.
HOLD_GROUPS = (("flow", re.compile(arguments.flow_pattern)),
               ("ECO", re.compile(arguments.eco_pattern)))
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_NAME = re.compile(r"^clk(buf|load)")
REPAIR_NAME = re.compile(r"^(place|wire|rebuffer|fanout|load_slew|split|max_cap|max_length|input|output"
                         r"|sram_input|sram_output)\d+$")
OTHER_REASONS = {
    "clock tree":     "on a clock net or named by the tree builder",
    "spare cells":    "spare cells of flow/spares.tcl",
    "repair buffers": "slew, load and setup repair",
    "other":          "no repair name, from the netlist or an unknown step",
}


def on_clock(inst, output):
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() != "CLOCK":
            continue
        if (term.isOutputSignal() if output else term.isInputSignal()):
            return True
    return False


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells are every CORE class but SPACER (fill and decap) and
# WELLTAP, so ties, antenna diodes, spares and the clock tree count. Macros
# and pads are other classes.
cell_area = 0.0
cell_count = 0
hold = {group: [0, 0.0] for group, _ in HOLD_GROUPS}
hold_masters = {group: collections.Counter() for group, _ in HOLD_GROUPS}
unknown_hold = []
other = {reason: [0, 0.0] for reason in OTHER_REASONS}
other_names = []
clock_tree_cells = 0

for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE") or kind in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    name = inst.getName()
    cell = master.getName()
    area = master.getWidth() * master.getHeight() / um2
    cell_area += area
    cell_count += 1
    if CLOCK_CELL.match(cell) and on_clock(inst, output=True):
        clock_tree_cells += 1

    group = next((group for group, pattern in HOLD_GROUPS if pattern.search(name)), None)
    if group is not None:
        hold[group][0] += 1
        hold[group][1] += area
        hold_masters[group][cell] += 1
        continue
    if name.startswith("hold"):
        unknown_hold.append(name)
        continue
    if not BUFFER.match(cell):
        continue
    if CLOCK_NAME.match(name) or on_clock(inst, output=False) or on_clock(inst, output=True):
        reason = "clock tree"
    elif name.startswith("spare_"):
        reason = "spare cells"
    elif REPAIR_NAME.match(name):
        reason = "repair buffers"
    else:
        reason = "other"
        other_names.append(name)
    other[reason][0] += 1
    other[reason][1] += area

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Hold repair comes after the tree, and this design cannot close hold at the
# SRAM inputs without buffers, so no flow match means the wrong database or
# pattern. The ECO can find nothing left to fix, so it may add none. A name
# that starts with hold but matches neither pattern means that the tool has
# changed its naming, and its cells would drop out of the figure.
if clock_tree_cells == 0:
    fail(f"{arguments.odb} has no clock tree, so hold repair has not run")
if unknown_hold:
    fail(f"instances named hold but matching neither {arguments.flow_pattern} nor {arguments.eco_pattern}: "
         f"{len(unknown_hold)} ({', '.join(sorted(unknown_hold)[:5])})")
if hold["flow"][0] == 0:
    fail(f"no instance matches {arguments.flow_pattern}; not a database after hold repair, or another naming")
if cell_area <= 0:
    fail("no standard-cell area")

total = [sum(count for count, _ in hold.values()), sum(area for _, area in hold.values())]
share = 100.0 * total[1] / cell_area
passed = share < LIMIT_PCT

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"Hold cells in {arguments.odb}")
print()
print(f"{'cell':<24} {'flow':>8} {'ECO':>8}")
print(f"{'-' * 24} {'-' * 8} {'-' * 8}")
for cell in sorted(set(hold_masters["flow"]) | set(hold_masters["ECO"])):
    print(f"{cell:<24} {hold_masters['flow'][cell]:>8} {hold_masters['ECO'][cell]:>8}")
print()
print(f"{'hold cells':<16} {'names':<16} {'count':>8} {'area um2':>12} {'share %':>8}")
print(f"{'-' * 16} {'-' * 16} {'-' * 8} {'-' * 12} {'-' * 8}")
for group, pattern in HOLD_GROUPS:
    count, area = hold[group]
    print(f"{group:<16} {pattern.pattern:<16} {count:>8} {area:>12.1f} {100.0 * area / cell_area:>8.3f}")
print(f"{'sum':<16} {'':<16} {total[0]:>8} {total[1]:>12.1f} {share:>8.3f}")
print(f"{'standard cells':<16} {'':<16} {cell_count:>8} {cell_area:>12.1f}")
print("Standard cells are every core cell but fill and decap; SRAMs and pads are not counted.")
print()
print("Buffer and delay cells not counted")
print()
print(f"{'group':<16} {'count':>8} {'area um2':>12}  reason")
print(f"{'-' * 16} {'-' * 8} {'-' * 12}  {'-' * 50}")
for reason, text in OTHER_REASONS.items():
    count, area = other[reason]
    print(f"{reason:<16} {count:>8} {area:>12.1f}  {text}")
if other_names:
    print(f"other names, first {min(5, len(other_names))}: {', '.join(sorted(other_names)[:5])}")
print()
print(f"hold_area: {'PASS' if passed else 'FAIL'}, {share:.2f}% of the cell area "
      f"({hold['flow'][0]} flow, {hold['ECO'][0]} ECO) against under {LIMIT_PCT:.0f}%")
sys.exit(0 if passed else 1)
