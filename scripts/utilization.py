#!/usr/bin/env python3
# ============================================================================
# utilization.py    Core utilization and cells as placed
# ============================================================================

import argparse
import os
import re
import sys

UTILIZATION_PCT = 52.0
TOLERANCE_POINTS = 1.5
# 42,350 of the plan's section 7.3 and the 719 spare cells of its section 11
PLANNED_CELLS = 43069

parser = argparse.ArgumentParser(description="Utilization of the core and the cells as placed")
parser.add_argument("--odb", required=True, help="placed database, any stage from 3_place.odb on")
parser.add_argument("--hold-pattern", default=r"^hold(_eco)?\d+$", help="instance names of hold buffers and the ECO's hold cells")
arguments = parser.parse_args()

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

if not os.path.isfile(arguments.odb):
    print(f"utilization: FAIL, {arguments.odb} not found")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"utilization: FAIL, {arguments.odb} holds no design")
    sys.exit(1)
block = chip.getBlock()
um2 = float(block.getDbUnitsPerMicron()) ** 2
core = block.getCoreArea()
core_area = core.dx() * core.dy() / um2
if core_area <= 0:
    print("utilization: FAIL, the database has no core area")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# Fill and decap are CORE SPACER in the kit's LEF and count nowhere. Taps
# and antenna diodes count toward utilization, as macros do. Spare cells
# (names from flow/spares.tcl) are a kind of their own, ties included. A clock-tree
# cell is a buffer or inverter that a clock net drives.
kinds = {name: [0, 0.0] for name in
         ("flops", "clock gates", "other logic", "repair buffers", "tie cells",
          "clock tree", "hold buffers", "antenna diodes", "taps", "spare cells")}
macros = [0, 0.0]
unplaced = []
hold_pattern = re.compile(arguments.hold_pattern)

for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / um2
    if kind == "BLOCK":
        macros[0] += 1
        macros[1] += area
        continue
    if not kind.startswith("CORE") or kind == "CORE_SPACER":
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
    clocked = any(term.isInputSignal() and term.getNet() is not None and
                  term.getNet().getSigType() == "CLOCK" for term in inst.getITerms())
    if inst.getName().startswith("spare_"):
        group = "spare cells"
    elif kind == "CORE_ANTENNACELL":
        group = "antenna diodes"
    elif kind == "CORE_WELLTAP":
        group = "taps"
    elif hold_pattern.search(inst.getName()):
        group = "hold buffers"
    elif re.match(r"sg13g2_(buf|inv)_", name) and clocked:
        group = "clock tree"
    elif re.match(r"sg13g2_(buf_|dlygate)", name):
        group = "repair buffers"
    elif re.match(r"sg13g2_tie(hi|lo)", name):
        group = "tie cells"
    elif re.match(r"sg13g2_s?df|sg13g2_dl", name):
        group = "flops"
    elif re.match(r"sg13g2_(s?lgcp)", name):
        group = "clock gates"
    else:
        group = "other logic"
    kinds[group][0] += 1
    kinds[group][1] += area

cells = sum(count for count, _ in kinds.values())
cell_area = sum(area for _, area in kinds.values())
utilization = 100.0 * (cell_area + macros[1]) / core_area
passed = abs(utilization - UTILIZATION_PCT) <= TOLERANCE_POINTS and not unplaced

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"Utilization of {arguments.odb}, core {core.dx() / um2 ** 0.5:.2f} x {core.dy() / um2 ** 0.5:.2f} um")
print()
print(f"{'figure':<18} {'cells':>8} {'area um2':>12}")
print(f"{'-' * 18} {'-' * 8} {'-' * 12}")
print(f"{'core':<18} {'':>8} {core_area:>12.0f}")
print(f"{'standard cells':<18} {cells:>8} {cell_area:>12.0f}")
print(f"{'macros':<18} {macros[0]:>8} {macros[1]:>12.0f}")
print(f"{'utilization':<18} {'':>8} {utilization:>11.2f}%  target {UTILIZATION_PCT:.1f}% +/- {TOLERANCE_POINTS} points")
print()
print(f"Cells as placed, without fill, decap and pads: {cells} against {PLANNED_CELLS} planned "
      f"({100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%)")
print()
print(f"{'kind':<18} {'cells':>8} {'area um2':>12} {'area %':>7}")
print(f"{'-' * 18} {'-' * 8} {'-' * 12} {'-' * 7}")
for group, (count, area) in kinds.items():
    print(f"{group:<18} {count:>8} {area:>12.0f} {100.0 * area / cell_area if cell_area else 0:>7.2f}")
print(f"{'-' * 18} {'-' * 8} {'-' * 12} {'-' * 7}")
print(f"{'all':<18} {cells:>8} {cell_area:>12.0f} {100.0:>7.2f}")
print()
if unplaced:
    print(f"utilization: {len(unplaced)} cells not placed, first {', '.join(unplaced[:5])}")
print(f"utilization: {'PASS' if passed else 'FAIL'}, {utilization:.2f}% against {UTILIZATION_PCT:.1f}% "
      f"+/- {TOLERANCE_POINTS}")
sys.exit(0 if passed else 1)
