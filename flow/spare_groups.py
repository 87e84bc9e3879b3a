#!/usr/bin/env python3
# ============================================================================
# spare_groups.py    Regions and group places of the spare cells
# ============================================================================
# The regions are found from the SRAM places, so that the flow hook
# (flow/spares.tcl) and the spare check (scripts/check_spares.py) share one
# definition. Run as a script, it reads the placed layout that the hook writes
# and prints the group places:
#
#   spare_groups.py --layout layout.json --kinds flow/spares.txt --out groups.txt
#
# layout.json holds the core box, the SRAMs (name, box, orientation) and the
# centres of the logic cells after global placement, all in um.

import argparse
import json
import re

# ----------------------------------------------------------------------------
# Plan figures (PLYWOOD-BDD Design Plan, section 11)
# ----------------------------------------------------------------------------
# Largest routed distance from a logic cell to the nearest spare of each kind
# its region plans, and the covering radius used to place the groups in the
# spine and the south logic, which leaves 30 um for legalization, the clock
# tree and repair moving cells after the groups are placed. A cell lies
# anywhere in its bin, so bins are judged by their centres at the radius less
# one bin.
DISTANCE_UM = 290.0
COVER_UM = 260.0
BIN_UM = 20.0
KEEP_OUT_UM = 20.0
# A group's three rows are about 20 um wide and 11 um tall. Its centre keeps
# this far from a macro-bounded side of its region and 10 um from the core
# edge, so that legalization keeps the group inside the region.
GROUP_MARGIN_UM = 35.0
# Groups along each bank channel, and in each third of a FIFO channel
CHANNEL_GROUPS = 2
FIFO_THIRD_GROUPS = 1
PIN_SOUTH = {"R0", "MY"}
PIN_NORTH = {"MX", "R180"}


def read_kinds(path):
    """kind -> (cell, {group type: count})"""
    kinds = {}
    types = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#" and len(fields) > 3 and fields[1] == "kind":
                types = fields[3:]
                continue
            if fields[0].startswith("#"):
                continue
            if types is None or len(fields) != 2 + len(types):
                raise SystemExit(f"spare_groups: line not understood in {path}: {line.strip()}")
            kinds[fields[0]] = (fields[1], dict(zip(types, (int(v) for v in fields[2:]))))
    if not kinds:
        raise SystemExit(f"spare_groups: no kinds in {path}")
    return kinds


def macro_label(name):
    bank = re.search(r"gen_bank\D*(\d+)", name)
    if bank:
        return f"bank{bank.group(1)}"
    if "hit_fifo" in name:
        return "hit"
    if "peak_fifo" in name:
        return "peak"
    return name


def regions(core, macros):
    """Regions bounded by the SRAMs and their keep-outs.

    core: (x0, y0, x1, y1); macros: list of (name, (x0, y0, x1, y1), orient).
    Each region: name, box, type, groups (fixed count, or None for covering).
    """
    cx = (core[0] + core[2]) / 2
    columns = {"west": [], "east": []}
    for name, box, orient in macros:
        columns["west" if (box[0] + box[2]) / 2 < cx else "east"].append((name, box, orient))
    found = []
    for side, column in columns.items():
        column.sort(key=lambda m: -m[1][1])
        x0 = core[0] if side == "west" else min(m[1][0] for m in column)
        x1 = max(m[1][2] for m in column) if side == "west" else core[2]
        for upper, lower in zip(column, column[1:]):
            box = (x0, lower[1][3], x1, upper[1][1])
            up, low = macro_label(upper[0]), macro_label(lower[0])
            if upper[2] in PIN_SOUTH and lower[2] in PIN_NORTH:
                found.append({"name": f"{up}_{low[4:]}", "box": box, "type": "sram",
                              "groups": CHANNEL_GROUPS, "what": f"channel of {up} and {low}"})
            elif upper[2] in PIN_SOUTH and up in ("hit", "peak"):
                # Thirds of the FIFO channel from the pad side: port registers,
                # the FIFO's I/O side, the FIFO's core side at the spine
                third = (x1 - x0) / 3
                parts = [("port", "io", f"{up} port-register cluster"),
                         ("io", "io", f"{up} FIFO I/O side"),
                         ("core", "sram", f"{up} FIFO core side")]
                if side == "east":
                    parts.reverse()
                for index, (part, kind, what) in enumerate(parts):
                    found.append({"name": f"{up}_{part}", "box": (x0 + index * third, box[1],
                                                               x0 + (index + 1) * third, box[3]),
                                  "type": kind, "groups": FIFO_THIRD_GROUPS, "what": what})
    west_edge = max(m[1][2] for m in columns["west"])
    east_edge = min(m[1][0] for m in columns["east"])
    bottom = min(m[1][1] for m in macros)
    found.append({"name": "spine", "box": (west_edge, bottom, east_edge, core[3]), "type": "logic",
                  "groups": None, "what": "spine between the SRAM columns"})
    found.append({"name": "south", "box": (core[0], core[1], core[2], bottom), "type": "logic",
                  "groups": None, "what": "logic south of the SRAMs"})
    return found


def region_of(found, x, y):
    for region in found:
        box = region["box"]
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return region["name"]
    return None


def clamp(region, core, x, y):
    """Keep a group centre clear of the macros' keep-outs and the core edge"""
    x0, y0, x1, y1 = region["box"]
    margin = [GROUP_MARGIN_UM if abs(edge - core_edge) > 1.0 else 10.0
              for edge, core_edge in zip((x0, y0, x1, y1), core)]
    return min(max(x, x0 + margin[0]), x1 - margin[2]), min(max(y, y0 + margin[1]), y1 - margin[3])


def place_groups(found, cells, core):
    """Group centres: fixed counts spread along channels and thirds, a greedy
    covering of the logic cells at COVER_UM (Manhattan, which equals the routed
    distance inside one macro-free rectangle) in the spine and the south."""
    groups = []
    for region in found:
        x0, y0, x1, y1 = region["box"]
        if region["groups"] is not None:
            count = region["groups"]
            for index in range(count):
                x = x0 + (index + 0.5) * (x1 - x0) / count
                groups.append((region["name"], index, region["type"], x, (y0 + y1) / 2))
            continue
        inside = [(x, y) for x, y in cells if region_of(found, x, y) == region["name"]]
        weight = {}
        for x, y in inside:
            key = (int(x // BIN_UM), int(y // BIN_UM))
            weight[key] = weight.get(key, 0) + 1
        radius = int((COVER_UM - BIN_UM) // BIN_UM)
        occupied = sorted(weight)
        reach = {}
        for bin_ in occupied:
            reach[bin_] = [other for other in occupied
                           if abs(other[0] - bin_[0]) + abs(other[1] - bin_[1]) <= radius]
        uncovered = set(occupied)
        index = 0
        while uncovered:
            best = max(occupied, key=lambda b: (sum(weight[o] for o in reach[b] if o in uncovered),
                                                -b[0], -b[1]))
            uncovered.difference_update(reach[best])
            x, y = clamp(region, core, (best[0] + 0.5) * BIN_UM, (best[1] + 0.5) * BIN_UM)
            groups.append((region["name"], index, region["type"], x, y))
            index += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description="Place the spare-cell groups.")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kinds = read_kinds(args.kinds)
    layout = json.load(open(args.layout))
    found = regions(tuple(layout["core"]), [(m["name"], tuple(m["box"]), m["orient"]) for m in layout["macros"]])
    groups = place_groups(found, [tuple(c) for c in layout["cells"]], tuple(layout["core"]))
    types = {t for _, counts in kinds.values() for t in counts}
    with open(args.out, "w") as handle:
        handle.write("# Spare groups, written by flow/spare_groups.py: name region type x_um y_um\n")
        for region, index, kind, x, y in groups:
            if kind not in types:
                raise SystemExit(f"spare_groups: group type {kind} not in {args.kinds}")
            handle.write(f"{region}_g{index} {region} {kind} {x:.2f} {y:.2f}\n")
    print(f"spare_groups: {len(groups)} groups in {len(found)} regions")


if __name__ == "__main__":
    main()
