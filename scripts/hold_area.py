#!/usr/bin/env python3
# ============================================================================
# hold_area.py    Hold-buffer area as a share of the cell area
# ============================================================================

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 8.0

parser = argparse.ArgumentParser(description="Hold-buffer area against the standard-cell area")
parser.add_argument("--odb", required=True, help="database after hold repair")
parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                    help="instance names that the hold repair gives its buffers")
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
hold_pattern = re.compile(arguments.hold_pattern)

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells are every CORE class but SPACER (fill and decap) and
# WELLTAP. Macros and pads are other classes.
cell_area = 0.0
hold_area = 0.0
hold_masters = collections.Counter()
other_delay = [0, 0.0]
clock_tree_cells = 0

for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE") or kind in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    area = master.getWidth() * master.getHeight() / um2
    cell_area += area
    if hold_pattern.search(inst.getName()):
        hold_area += area
        hold_masters[master.getName()] += 1
    elif master.getName().startswith("sg13g2_dlygate"):
        other_delay[0] += 1
        other_delay[1] += area
    if re.match(r"sg13g2_(buf|inv)_", master.getName()) and any(
            term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
            for term in inst.getITerms()):
        clock_tree_cells += 1

# Hold repair comes after the tree, and this design cannot close hold at the
# SRAM inputs without buffers, so no match means the wrong database or pattern.
if clock_tree_cells == 0:
    fail(f"{arguments.odb} has no clock tree, so hold repair has not run")
if not hold_masters:
    fail(f"no instance matches {arguments.hold_pattern}; not a database after hold repair, or another naming")
if cell_area <= 0:
    fail("no standard-cell area")

share = 100.0 * hold_area / cell_area
passed = share < LIMIT_PCT

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"Hold buffers in {arguments.odb}, instances matching {arguments.hold_pattern}")
print()
print(f"{'cell':<24} {'count':>8}")
print(f"{'-' * 24} {'-' * 8}")
for name, count in sorted(hold_masters.items()):
    print(f"{name:<24} {count:>8}")
print()
print(f"{'hold buffers':<24} {sum(hold_masters.values()):>8} {hold_area:>12.0f} um2")
print(f"{'standard cells':<24} {'':>8} {cell_area:>12.0f} um2")
print(f"{'share':<24} {'':>8} {share:>11.2f} %  limit under {LIMIT_PCT:.0f}%")
if other_delay[0]:
    print(f"note: {other_delay[0]} delay cells ({other_delay[1]:.0f} um2) carry other names and are not counted")
print()
print(f"hold_area: {'PASS' if passed else 'FAIL'}, {share:.2f}% of the cell area against under {LIMIT_PCT:.0f}%")
sys.exit(0 if passed else 1)
