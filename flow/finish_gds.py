#!/usr/bin/env python3
# ============================================================================
# finish_gds.py    Seal ring and density fill for the chip GDS
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

# ============================================================================
# Fill rules
# ============================================================================
# Fill squares come from a fixed grid, largest first, and later passes fill
# what is left. Every pitch divides the 140 um processing tile, so no fill
# shape crosses a tile edge and none is lost or drawn twice there. Fill is
# worked out 10 um beyond each tile, so that passes agree across tile edges,
# and shapes are read 30 um beyond it, which covers the largest keep-out.
TILE_UM   = 140.0
ROOM_UM   = 10.0
BORDER_UM = 30.0

# Metal tiles: (width, height, pitch x, pitch y, shift x, shift y) in um. The
# largest pass keeps open areas near 50%, under the 60% global limit. The
# small squares go in twice, the second grid shifted by half a pitch, to reach
# the gaps between routed wires.
COARSE = (5, 5, 7, 7, 0, 0)
MEDIUM = (2, 2, 2.8, 2.8, 0, 0)
FINE   = (1, 1, 1.75, 1.75, 0, 0)
SHIFT  = (1, 1, 1.75, 1.75, 0.875, 0.875)
TOP    = (5, 10, 8.75, 14, 0, 0)

# Metal2 starts with denser squares (80% in open areas), and its small squares
# go in on two more grids shifted by half a pitch in x and in y, 0.42 um from
# other fill (MFil.b). The routing leaves Metal2 thin in the spine beside the
# SRAM columns, where the 800 um window at (800, 800) had 23.9% with the
# coarse squares alone, under the 25% of MFil.h. Fill is at least 1 um wide
# (MFil.a1). Run 10 put more cells in that window (SRAM diodes and ECO
# buffers), and it read 24.88% with four grids of small squares, so two more
# grids at about quarter-pitch shifts fill the gaps that those leave. Every
# shift stays on the 5 nm drawing grid.
DENSE  = (5, 5, 5.6, 5.6, 0, 0)
FINE_X = (1, 1, 1.75, 1.75, 0.875, 0)
FINE_Y = (1, 1, 1.75, 1.75, 0, 0.875)
FINE_A = (1, 1, 1.75, 1.75, 0.44, 1.31)
FINE_B = (1, 1, 1.75, 1.75, 1.31, 0.44)

#             layer  tiles                          to metal  to fill  to TRANS
METALS = {
    "Metal1":    (8,   [COARSE, MEDIUM, FINE, SHIFT],   0.43,     0.50,    1.0),
    "Metal2":    (10,  [DENSE, MEDIUM, FINE, SHIFT, FINE_X, FINE_Y, FINE_A, FINE_B],
                                                    0.43,     0.42,    1.0),
    "Metal3":    (30,  [COARSE, MEDIUM, FINE, SHIFT],   0.43,     0.50,    1.0),
    "Metal4":    (50,  [COARSE, MEDIUM, FINE, SHIFT],   0.43,     0.50,    1.0),
    "Metal5":    (67,  [COARSE, MEDIUM, FINE, SHIFT],   0.43,     0.50,    1.0),
    "TopMetal1": (126, [TOP],                           3.10,     3.10,    4.9),
    "TopMetal2": (134, [TOP],                           3.10,     3.10,    4.9),
}

# Activ and GatPoly fill go in as one tile: an Activ box with a GatPoly bar
# across it, the bar 0.2 um longer on each side (GFil.j end cap 0.18 um).
# (footprint, pitch, Activ inset in x, GatPoly inset in y) in um
FRONT_TILES = [(5.0, 7.0, 0.2, 1.0), (2.4, 3.5, 0.2, 0.5)]
FRONT_APART = 1.2                      # between footprints of different passes
FRONT_TO_CELL = 1.5                    # from every cell outline (AFil.i, the largest)
FRONT_TO_PAD = 12.0                    # Pad.d1R, 11.2 um
METAL_TO_PAD = 10.0                    # no metal fill under or at a bond pad
SEAL_MARGIN = 10.0                     # inside the inner edge of the seal ring

# Smallest spacings that the check after filling holds every fill shape to
FILL_MINIMUM = {"Metal1": (0.42, 0.42), "Metal2": (0.42, 0.42), "Metal3": (0.42, 0.42), "Metal4": (0.42, 0.42),
                "Metal5": (0.42, 0.42), "TopMetal1": (3.0, 3.0), "TopMetal2": (3.0, 3.0)}

# Density limits of the kit's deck: global (min, max), 800 um window (min, max)
DENSITY = {"Activ": ((0.35, 0.55), (0.25, 0.65)), "GatPoly": ((0.15, 1.0), (0.0, 1.0)),
           **{metal: ((0.35, 0.60), (0.25, 0.75)) for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")},
           "TopMetal1": ((0.25, 0.70), (0.0, 1.0)), "TopMetal2": ((0.25, 0.70), (0.0, 1.0))}

ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK = (1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
EDGE_SEAL, BOND_PAD, PASSIV, NO_METAL_FILL = (39, 0), (41, 0), (9, 0), (160, 0)
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
CUTS = {19, 29, 49, 66, 125, 133}


def log(text):
    print(f"[finish_gds {time.strftime('%H:%M:%S')}] {text}", flush=True)


def layer_region(layout, cell, number, purpose, deep=True):
    index = layout.find_layer(number, purpose)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    if not deep:
        shapes.max_depth = 0
    return db.Region(shapes)


def grid(layout_dbu, frame, width, height, pitch_x, pitch_y, shift_x=0, shift_y=0):
    """Tile candidates over the frame, centred in their pitch cells and then shifted."""
    scratch = db.Layout()
    scratch.dbu = layout_dbu
    box_cell = scratch.create_cell("box")
    top = scratch.create_cell("grid")
    unit = lambda um: round(um / layout_dbu)
    inset_x = (unit(pitch_x) - unit(width)) // 2 + unit(shift_x)
    inset_y = (unit(pitch_y) - unit(height)) // 2 + unit(shift_y)
    box_cell.shapes(scratch.layer(1, 0)).insert(db.Box(inset_x, inset_y, inset_x + unit(width), inset_y + unit(height)))
    columns = int(frame.width() // unit(pitch_x)) + 1
    rows = int(frame.height() // unit(pitch_y)) + 1
    top.insert(db.CellInstArray(box_cell.cell_index(), db.Trans(frame.left, frame.bottom),
                                db.Vector(unit(pitch_x), 0), db.Vector(0, unit(pitch_y)), columns, rows))
    return scratch, top, scratch.layer(1, 0)


def processor(layout, frame, threads):
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.frame = frame.to_dtype(layout.dbu)
    tiles.tile_origin(frame.left * layout.dbu, frame.bottom * layout.dbu)
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.tile_border(BORDER_UM, BORDER_UM)
    return tiles


def run_passes(tiles, layout, frame, zone, passes, apart, keep_inputs):
    """Fill the room that the keep-out terms leave, pass after pass.

    keep_inputs: {name: (region, keep-out in um or None)}; each region is cut
    to the tile's reach before it is sized.
    """
    grids, terms = [], []
    tiles.input("zone", zone)
    for name, (region, distance) in keep_inputs.items():
        tiles.input(name, region)
        if distance is None:
            terms.append(f"(({name}) & reach)")
        else:
            tiles.var(f"{name}_distance", round(distance / layout.dbu))
            terms.append(f"(({name}) & reach).sized({name}_distance)")
    for at, tile in enumerate(passes):
        scratch, top, index = grid(layout.dbu, frame, *tile)
        grids.append(scratch)
        tiles.input(f"grid{at}", scratch, top.cell_index(), index)
    placed = db.Region()
    tiles.output("placed", placed)
    tiles.var("apart", round(apart / layout.dbu))
    tiles.var("reach_size", round(BORDER_UM / layout.dbu))
    tiles.var("room_size", round(ROOM_UM / layout.dbu))
    steps = ["var reach = _tile.sized(reach_size);", f"var keep = {' + '.join(terms)};",
             "var room = zone & _tile.sized(room_size);", "var tiles_here = grid0.inside(room).not_interacting(keep);"]
    steps += [f"tiles_here = tiles_here + grid{at}.inside(room).not_interacting(keep + tiles_here.sized(apart));"
              for at in range(1, len(passes))]
    steps.append("_output(placed, tiles_here.inside(_tile), false);")
    tiles.queue(" ".join(steps))
    tiles.execute("fill")
    return placed


# ============================================================================
# Seal ring
# ============================================================================
def seal_ring(die_um, workdir):
    """Run the kit's sealring.py for the die and read its cell back."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    output = os.path.join(workdir, "sealring.gds")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
    # The kit's PCell lays its w parameter along y, so width and height are
    # passed swapped to get a ring of the die's own shape.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
               "-rd", f"width={die_um.height():.3f}", "-rd", f"height={die_um.width():.3f}", "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        sys.exit(f"sealring.py failed ({result.returncode}):\n{result.stdout}\n{result.stderr}")
    ring = db.Layout()
    ring.read(output)
    return ring


# ============================================================================
# Checks
# ============================================================================
def check_seal(layout, top, ring_cell, die, design_extent, failures):
    ring_box = ring_cell.bbox().moved(die.left, die.bottom)
    if not die.contains(ring_box.p1) or not die.contains(ring_box.p2):
        failures.append(f"the seal ring {ring_box.to_dtype(layout.dbu)} is not inside the die {die.to_dtype(layout.dbu)}")
    seal = layer_region(layout, ring_cell, *EDGE_SEAL)
    hole = seal.merged().holes().moved(die.left, die.bottom)
    if hole.is_empty():
        failures.append("the seal ring has no inner opening")
    elif not db.Region(design_extent).inside(hole).count():
        failures.append(f"the design's shapes {design_extent.to_dtype(layout.dbu)} reach beyond the seal ring's inner edge "
                        f"{hole.bbox().to_dtype(layout.dbu)}")


def check_fill(layout, top, die, outlines, threads, failures):
    """Every fill shape, new or old, against the drawn shapes of its layer."""
    # KLayout stopped here with a segmentation fault in three of eight runs
    # with eight tiling threads, which read the layout at once. The layout is
    # brought up to date after each fill insertion, and this check, which
    # every output passes through, runs in one thread.
    layout.update()
    del threads
    for metal, (number, *_rest) in METALS.items():
        to_metal, to_fill = FILL_MINIMUM[metal]
        tiles = processor(layout, die, 1)
        tiles.input("fill", layer_region(layout, top, number, FILLER))
        tiles.input("drawn", layer_region(layout, top, number, DRAWING) + layer_region(layout, top, number, PIN))
        near, close = db.Region(), db.EdgePairs()
        tiles.output("near", near)
        tiles.output("close", close)
        tiles.var("to_metal", round(to_metal / layout.dbu) - 1)
        tiles.var("to_fill", round(to_fill / layout.dbu))
        tiles.queue("_output(near, fill.sized(to_metal) & drawn); _output(close, fill.space_check(to_fill));")
        tiles.execute(f"check {metal}")
        if not near.is_empty():
            failures.append(f"{metal} fill lies within {to_metal} um of a drawn shape at {near.bbox().to_dtype(layout.dbu).center()} "
                            f"({near.merged().count()} places)")
        if not close.is_empty():
            failures.append(f"{metal} fill shapes lie within {to_fill} um of each other ({close.count()} pairs)")
    front = layer_region(layout, top, ACTIV[0], FILLER, deep=False) + layer_region(layout, top, GATPOLY[0], FILLER, deep=False)
    over = front & outlines
    if not over.is_empty():
        failures.append(f"Activ or GatPoly fill over a cell at {over.bbox().to_dtype(layout.dbu).center()} ({over.count()} shapes)")


def densities(layout, top, die, threads):
    """Global and 800 um window densities, the windows on a 20 um tile grid."""
    step = 20.0
    layers = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)],
              **{metal: [(number, DRAWING), (number, FILLER)] for metal, (number, *_rest) in METALS.items()}}
    unit = round(step / layout.dbu)
    columns, rows = -(-die.width() // unit), -(-die.height() // unit)
    span = round(800 / step)
    starts_x = sorted(set(range(0, columns - span + 1, span // 2)) | {columns - span})
    starts_y = sorted(set(range(0, rows - span + 1, span // 2)) | {rows - span})
    inside = {(x, y): (db.Box(die.left + x * unit, die.bottom + y * unit, die.left + (x + 1) * unit, die.bottom + (y + 1) * unit) & die).area()
              for x in range(columns) for y in range(rows)}
    table = {}
    # The areas come back through a Python receiver called from the tiling
    # threads, so this pass runs in one thread, which adds about 90 s.
    del threads
    for name, pairs in layers.items():
        tiles = db.TilingProcessor()
        tiles.dbu, tiles.threads, tiles.frame = layout.dbu, 1, die.to_dtype(layout.dbu)
        tiles.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
        tiles.tile_size(step, step)
        for at, pair in enumerate(pairs):
            tiles.input(f"shapes{at}", layer_region(layout, top, *pair))
        areas = {}

        class Areas(db.TileOutputReceiver):
            def put(self, ix, iy, tile, value, dbu, clip):
                areas[ix, iy] = value

        tiles.output("area", Areas())
        tiles.queue(f"_output(area, (({' + '.join(f'shapes{at}' for at in range(len(pairs)))}) & _tile).area)")
        tiles.execute(f"density {name}")
        total = sum(areas.values()) / die.area()
        windows = []
        for x in starts_x:
            for y in starts_y:
                cells = [(x + i, y + j) for i in range(span) for j in range(span)]
                windows.append(sum(areas.get(cell, 0) for cell in cells) / sum(inside[cell] for cell in cells))
        table[name] = (total, min(windows), max(windows))
        lowest = min(range(len(windows)), key=windows.__getitem__)
        low_x, low_y = starts_x[lowest // len(starts_y)], starts_y[lowest % len(starts_y)]
        table[name] += ((die.left + low_x * unit) * layout.dbu, (die.bottom + low_y * unit) * layout.dbu)
    return table


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Add the seal ring and the density fill to the routed GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="plywood")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    started = time.time()

    # Layout and die
    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.top]:
        sys.exit(f"{args.input}: expected the single top cell {args.top}, found {[cell.name for cell in tops]}")
    top = layout.cell(args.top)
    boundary = layer_region(layout, top, 189, 4, deep=False)
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    design_extent = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != 189:
            design_extent += top.bbox(index)
    log(f"read {args.input}: die {die.to_dtype(layout.dbu)}, design shapes within {design_extent.to_dtype(layout.dbu)}")

    # Cell outlines
    # Via cells carry only metal and cuts; every other instance is a cell
    # whose outline keeps Activ and GatPoly fill away.
    metal_numbers = {number for number, *_rest in METALS.values()}
    is_via = {}
    outlines = db.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in is_via:
            cell = layout.cell(index)
            is_via[index] = all(cell.bbox(layer).empty() or layout.get_info(layer).layer in metal_numbers | CUTS
                                for layer in layout.layer_indexes())
        if not is_via[index]:
            outlines.insert(instance.bbox())
    log(f"{outlines.count()} cell outlines")

    # Seal ring
    with tempfile.TemporaryDirectory() as workdir:
        ring = seal_ring(die.to_dtype(layout.dbu), workdir)
    ring_source = next(cell for cell in ring.each_cell() if not cell.is_top())
    ring_cell = layout.create_cell("plywood_sealring")
    ring_cell.copy_tree(ring_source)
    top.insert(db.CellInstArray(ring_cell.cell_index(), db.Trans(die.left, die.bottom)))
    hole = layer_region(layout, ring_cell, *EDGE_SEAL).merged().holes().moved(die.left, die.bottom)
    zone = hole.sized(-round(SEAL_MARGIN / layout.dbu))
    log(f"seal ring placed, fill zone {zone.bbox().to_dtype(layout.dbu)}")

    # Activ and GatPoly fill
    flat = lambda pair: layer_region(layout, top, *pair, deep=False)
    unit = lambda um: round(um / layout.dbu)
    tiles = processor(layout, die, args.threads)
    keep_inputs = {
        "cells":       (outlines, FRONT_TO_CELL),
        "diffusion":   (flat(ACTIV) + flat((1, FILLER)) + flat(CONT) + flat(GATPOLY) + flat((5, FILLER))
                        + flat(PSD) + flat(NSD_BLOCK) + flat(SALBLOCK) + flat(TRANS), 1.1),
        "wells":       (flat(NWELL) + flat(NBULAY), 1.1),
        "pwell_block": (flat(PWELL_BLOCK), 1.5),
        "nofill":      (flat((1, NOFILL)) + flat((5, NOFILL)), None),
        "pads":        (layer_region(layout, top, *BOND_PAD), FRONT_TO_PAD),
    }
    passes = [(size, size, pitch, pitch) for size, pitch, _, _ in FRONT_TILES]
    footprints = run_passes(tiles, layout, die, zone, passes, FRONT_APART, keep_inputs)
    activ, gatpoly = db.Region(), db.Region()
    for size, _pitch, activ_inset, poly_inset in FRONT_TILES:
        these = footprints.with_bbox_width(unit(size), unit(size) + 1, False)
        activ += these.sized(-unit(activ_inset), 0, 2)
        gatpoly += these.sized(0, -unit(poly_inset), 2)
    top.shapes(layout.layer(1, FILLER)).insert(activ)
    top.shapes(layout.layer(5, FILLER)).insert(gatpoly)
    layout.update()
    log(f"Activ and GatPoly fill: {footprints.count()} tiles")

    # Metal fill
    for metal, (number, passes, to_metal, to_fill, to_trans) in METALS.items():
        tiles = processor(layout, die, args.threads)
        keep_inputs = {
            "drawn":   (layer_region(layout, top, number, DRAWING) + layer_region(layout, top, number, PIN)
                        + layer_region(layout, top, number, FILLER), to_metal),
            "blocked": (layer_region(layout, top, number, NOFILL) + layer_region(layout, top, number, SLIT)
                        + layer_region(layout, top, *NO_METAL_FILL), None),
            "trans":   (layer_region(layout, top, *TRANS), to_trans),
            "pads":    (layer_region(layout, top, *BOND_PAD) + layer_region(layout, top, *PASSIV), METAL_TO_PAD),
        }
        placed = run_passes(tiles, layout, die, zone, passes, to_fill, keep_inputs)
        top.shapes(layout.layer(number, FILLER)).insert(placed)
        layout.update()
        log(f"{metal} fill: {placed.count()} shapes")

    # Checks
    failures = []
    check_seal(layout, top, ring_cell, die, design_extent, failures)
    check_fill(layout, top, die, outlines, args.threads, failures)
    table = densities(layout, top, die, args.threads)
    # The kit's density deck is the judge; these figures show where fill is short.
    print(f"{'layer':<10} {'global':>8} {'window min':>11} {'window max':>11}  lowest window at")
    for name, (total, low, high, low_x, low_y) in table.items():
        (global_min, global_max), (window_min, window_max) = DENSITY[name]
        verdict = "" if global_min <= total <= global_max and window_min <= low and high <= window_max else "  outside the kit's limits"
        print(f"{name:<10} {100 * total:7.2f}% {100 * low:10.2f}% {100 * high:10.2f}%  ({low_x:.0f}, {low_y:.0f}){verdict}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(f"{args.output} not written: {len(failures)} checks failed")

    # Output
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    partial = args.output + ".part"
    layout.write(partial, options)
    os.replace(partial, args.output)
    log(f"wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
