#!/usr/bin/env python3
# ============================================================================
# finish_gds_eco.py    Seal ring and fill for a metal-only ECO
# ============================================================================

import argparse
import os
import sys
import time

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
sys.path.insert(0, HERE)

import finish_gds                                                     # noqa: E402
from finish_gds import DRAWING, FILLER, NOFILL, PIN, SLIT, NO_METAL_FILL, layer_region   # noqa: E402
from release_digest import flat_texts, kit_layer_names, parse_layer_list                # noqa: E402

ECO_LAYERS = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4"
RING_CELL = "plywood_sealring"


def log(text):
    print(f"[finish_gds_eco {time.strftime('%H:%M:%S')}] {text}", flush=True)


def read_single_top(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"{path}: expected the single top cell {top_name}, found {tops}")
    return layout, layout.cell(top_name)


def layer_pairs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def shapes_region(layout, cell, number, datatype):
    return layer_region(layout, cell, number, datatype) if layout.find_layer(number, datatype) is not None else db.Region()


def has_texts(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    return index is not None and any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None
                                     for cell in layout.each_cell())


# ============================================================================
# Release parts
# ============================================================================
def ring_instance(layout, top):
    found = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == RING_CELL]
    if len(found) != 1:
        sys.exit(f"the release GDS has {len(found)} instances of {RING_CELL} in its top cell, one expected")
    return found[0]


def strip_release(layout, top):
    """Take the seal ring and the fill out, which leaves release 1.1's routed stream."""
    top.erase(ring_instance(layout, top))
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILLER:
            top.clear(index)
    layout.cell(RING_CELL).prune_cell()


# ============================================================================
# Held layers
# ============================================================================
def held_differences(routed, release, names, changed, die, threads):
    """XOR of every held layer between the new routed stream and release 1.1's, and its texts."""
    (routed_layout, routed_top), (release_layout, release_top) = routed, release
    differences = []
    for number, datatype in sorted(layer_pairs(routed_layout) | layer_pairs(release_layout)):
        name = names.get(number, f"L{number}")
        if name in changed:
            continue
        routed_shapes = shapes_region(routed_layout, routed_top, number, datatype)
        release_shapes = shapes_region(release_layout, release_top, number, datatype)
        tiles = finish_gds.processor(routed_layout, die, threads)
        tiles.input("routed", routed_shapes)
        tiles.input("release", release_shapes)
        difference = db.Region()
        tiles.output("difference", difference)
        tiles.queue("_output(difference, routed ^ release);")
        tiles.execute(f"compare {number}/{datatype}")
        if not difference.is_empty():
            differences.append(f"{name} {number}/{datatype}: {difference.merged().count()} places differ within "
                               f"{difference.bbox().to_dtype(routed_layout.dbu)}")
        if has_texts(routed_layout, number, datatype) or has_texts(release_layout, number, datatype):
            texts = [flat_texts(layout, top, layout.find_layer(number, datatype)) if layout.find_layer(number, datatype) is not None else []
                     for layout, top in (routed, release)]
            if texts[0] != texts[1]:
                extra, missing = set(texts[0]) - set(texts[1]), set(texts[1]) - set(texts[0])
                differences.append(f"{name} {number}/{datatype}: texts differ, {len(extra)} new, {len(missing)} gone "
                                   f"(for example {sorted(extra | missing)[0]!r})")
    return differences


# ============================================================================
# Fill on a changed metal
# ============================================================================
def stale_fill(layout, top, die, fill_index, number, to_metal, threads):
    """Release fill shapes that the new drawn shapes or fill blocks now reach.

    The rule is the placement rule of finish_gds.py: a fill shape that touches
    the drawn shapes sized by the spacing to metal goes.
    """
    fill = db.Region(top.shapes(fill_index))
    fill.merged_semantics = False
    drawn = shapes_region(layout, top, number, DRAWING) + shapes_region(layout, top, number, PIN)
    blocked = (shapes_region(layout, top, number, NOFILL) + shapes_region(layout, top, number, SLIT)
               + shapes_region(layout, top, *NO_METAL_FILL))

    # The tiling processor reads its input regions without owning them, so
    # each one is held in a variable until it has run.
    tiles = finish_gds.processor(layout, die, threads)
    tiles.input("fill", fill)
    tiles.input("drawn", drawn)
    tiles.input("blocked", blocked)
    tiles.var("reach_size", round(finish_gds.BORDER_UM / layout.dbu))
    tiles.var("to_metal", round(to_metal / layout.dbu))
    pieces = db.Region()
    tiles.output("pieces", pieces)
    tiles.queue("var reach = _tile.sized(reach_size); "
                "_output(pieces, fill.interacting((drawn & reach).sized(to_metal) + (blocked & reach)));")
    tiles.execute(f"stale fill {number}")

    # The tiles return clipped pieces of stale shapes, and fill shapes never
    # touch, so the whole shapes are the ones that overlap a piece.
    return fill.overlapping(pieces)


def check_changed_fill(layout, top, die, metals, threads, failures):
    """Fill of the changed metals against their drawn shapes and against itself.

    Distances are Euclidean, as in the kit's deck. Sizing the fill and taking
    its overlap with the drawn shapes would flag fill that lies 0.57 um from
    the 45 degree metal in the die corners, which is legal.
    """
    for metal in metals:
        number = finish_gds.METALS[metal][0]
        to_metal, to_fill = finish_gds.FILL_MINIMUM[metal]
        fill = shapes_region(layout, top, number, FILLER)
        drawn = shapes_region(layout, top, number, DRAWING) + shapes_region(layout, top, number, PIN)
        tiles = finish_gds.processor(layout, die, threads)
        tiles.input("fill", fill)
        tiles.input("drawn", drawn)
        over, near, close = db.Region(), db.EdgePairs(), db.EdgePairs()
        tiles.output("over", over)
        tiles.output("near", near)
        tiles.output("close", close)
        tiles.var("to_metal", round(to_metal / layout.dbu))
        tiles.var("to_fill", round(to_fill / layout.dbu))
        tiles.queue("_output(over, fill & drawn); _output(near, fill.separation_check(drawn, to_metal)); "
                    "_output(close, fill.space_check(to_fill));")
        tiles.execute(f"check {metal}")
        if not over.is_empty():
            failures.append(f"{metal} fill overlaps a drawn shape at {over.bbox().to_dtype(layout.dbu).center()} "
                            f"({over.merged().count()} places)")
        if not near.is_empty():
            failures.append(f"{metal} fill lies within {to_metal} um of a drawn shape at "
                            f"{near.bbox().to_dtype(layout.dbu).center()} ({near.count()} edge pairs)")
        if not close.is_empty():
            failures.append(f"{metal} fill shapes lie within {to_fill} um of each other ({close.count()} pairs)")


def drop_shapes(shapes, region):
    """Erase from the container every shape whose polygon is one of the region's."""
    erased = 0
    for polygon in region.each():
        for shape in list(shapes.each_overlapping(polygon.bbox())):
            if shape.polygon == polygon:
                shapes.erase(shape)
                erased += 1
    return erased


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Finish the routed GDS of a metal-only ECO from release 1.1's finished GDS")
    parser.add_argument("--routed", required=True, help="the ECO's routed stream (6_final.gds)")
    parser.add_argument("--release", required=True, help="release 1.1's finished GDS")
    parser.add_argument("--changed", default=ECO_LAYERS, help="layers the ECO may change")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="plywood")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # A refused run must leave no output behind, so an older one goes first.
    if os.path.exists(args.output):
        os.remove(args.output)

    # Changed layers
    names = kit_layer_names()
    numbers = {name: number for number, name in names.items()}
    changed = set(parse_layer_list(args.changed))
    vias = {names[number] for number in finish_gds.CUTS}
    wrong = sorted(changed - set(finish_gds.METALS) - vias)
    if wrong:
        sys.exit(f"{wrong} cannot be changed here: only metal and via layers are, because other fill depends on the cells")
    log(f"changed layers: {' '.join(sorted(changed, key=numbers.get))}")

    # Routed stream and release
    layout, top = read_single_top(args.routed, args.top)
    release_layout, release_top = read_single_top(args.release, args.top)
    reference_layout, reference_top = read_single_top(args.release, args.top)
    if layout.dbu != release_layout.dbu:
        sys.exit(f"database units differ: {layout.dbu} in {args.routed}, {release_layout.dbu} in {args.release}")
    if layout.has_cell(RING_CELL):
        sys.exit(f"{args.routed} already holds {RING_CELL}: it is not a routed stream")
    filled = sorted(f"{pair[0]}/{pair[1]}" for pair in layer_pairs(layout)
                    if pair[1] == FILLER and not layer_region(layout, top, *pair).is_empty())
    if filled:
        sys.exit(f"{args.routed} already holds fill on {filled}: it is not a routed stream")
    boundary = layer_region(layout, top, 189, 4, deep=False)
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    design_extent = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != 189:
            design_extent += top.bbox(index)
    log(f"read {args.routed} and {args.release}: die {die.to_dtype(layout.dbu)}")

    # Held layers against release 1.1's routed stream
    strip_release(reference_layout, reference_top)
    for index in release_layout.layer_indexes():
        if release_layout.get_info(index).datatype == FILLER:
            elsewhere = sum(cell.shapes(index).size() for cell in release_layout.each_cell()
                            if cell.cell_index() != release_top.cell_index())
            if elsewhere:
                sys.exit(f"{args.release}: {elsewhere} fill shapes below the top cell on "
                         f"{release_layout.get_info(index)}, where none are expected")
    differences = held_differences((layout, top), (reference_layout, reference_top), names, changed, die, args.threads)
    del reference_layout, reference_top
    if differences:
        for difference in differences:
            print(f"FAIL: held layer differs from release 1.1: {difference}")
        sys.exit(f"{args.output} not written: the routed stream changes {len(differences)} held layers")
    log("every held layer matches release 1.1's routed stream")

    # Seal ring
    source = ring_instance(release_layout, release_top)
    ring_cell = layout.create_cell(RING_CELL)
    ring_cell.copy_tree(release_layout.cell(source.cell_index))
    placement = source.cell_inst.dup()
    placement.cell_index = ring_cell.cell_index()
    top.insert(placement)

    # Fill
    print(f"{'layer':<10} {'release':>9} {'dropped':>8} {'kept':>9}")
    for index in release_layout.layer_indexes():
        info = release_layout.get_info(index)
        if info.datatype != FILLER:
            continue
        target = layout.layer(info.layer, FILLER)
        top.shapes(target).insert(release_top.shapes(index))
        layout.update()
        name = names.get(info.layer, f"L{info.layer}")
        if name not in changed:
            continue
        if name not in finish_gds.METALS:
            sys.exit(f"{name} carries fill in the release but is not a fill layer of finish_gds.py")
        _number, _passes, to_metal, _to_fill, _to_trans = finish_gds.METALS[name]
        stale = stale_fill(layout, top, die, target, info.layer, to_metal, args.threads)
        erased = drop_shapes(top.shapes(target), stale)
        layout.update()
        if erased != stale.count():
            sys.exit(f"{name}: {stale.count()} fill shapes are stale but {erased} were found to erase")
        print(f"{name:<10} {release_top.shapes(index).size():>9} {erased:>8} {top.shapes(target).size():>9}")
    layout.update()
    log(f"seal ring and fill copied from {args.release}")

    # Checks
    # Fill is checked on the changed metals only, because every other layer
    # is release 1.1's own. The check of finish_gds.py is not called: it hands
    # the tiling processor a sum of regions that is freed before it runs, and
    # it stops with a segmentation fault on release 1.1's own GDS.
    failures = []
    finish_gds.check_seal(layout, top, ring_cell, die, design_extent, failures)
    changed_metals = [metal for metal in finish_gds.METALS if metal in changed]
    check_changed_fill(layout, top, die, changed_metals, args.threads, failures)
    table = finish_gds.densities(layout, top, die, args.threads)
    print(f"{'layer':<10} {'global':>8} {'window min':>11} {'window max':>11}  lowest window at")
    for name, (total, low, high, low_x, low_y) in table.items():
        (global_min, global_max), (window_min, window_max) = finish_gds.DENSITY[name]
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
