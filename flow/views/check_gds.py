#!/usr/bin/env python3
# ============================================================================
# check_gds.py    Hand-off GDS read back by KLayout
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Top cell and extent of the hand-off GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="plywood")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"views: FAIL, KLayout cannot read {arguments.gds}: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    print(f"views: FAIL, top cells of {arguments.gds} are {tops}, expected {arguments.top}")
    sys.exit(1)

box = layout.top_cell().dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    print(f"views: FAIL, top cell {arguments.top} of {arguments.gds} is empty")
    sys.exit(1)
print(f"views: {arguments.gds}, top cell {arguments.top}, {layout.cells()} cells, "
      f"extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")
