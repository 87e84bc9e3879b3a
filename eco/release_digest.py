#!/usr/bin/env python3
# ============================================================================
# release_digest.py    Instance and layer digest of a released database
# ============================================================================

import argparse
import decimal
import hashlib
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Polygons are merged and cut on a fixed 200 um grid from the origin, so the
# same geometry always gives the same pieces, whatever the hierarchy, the
# shape types or the order in which they were written.
TILE_UM = 200.0

DUMP_TCL = r"""
read_db $::env(DIGEST_ODB)
set channel [open $::env(DIGEST_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
  set location [$inst getLocation]
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] \
    [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}
close $channel
exit
"""


def log(text):
    print(f"[release_digest {time.strftime('%H:%M:%S')}] {text}", flush=True)


# ============================================================================
# Layer names
# ============================================================================
def kit_layer_names():
    """Layer number to name, from the kit's layer properties (Metal1.drawing is 8/0)."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        sys.exit(f"no layer properties at {path}: PDK_ROOT must point at the kit")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"(\d+)/(\d+)", source or "")
        if name and match:
            names[int(match.group(1))] = name.split(".")[0]
    return names


def layer_name(names, number):
    return names.get(number, f"L{number}")


def parse_layer_list(text):
    return [item for item in re.split(r"[,\s]+", text or "") if item]


# ============================================================================
# Instance places
# ============================================================================
def instance_lines(odb):
    if not os.path.isfile(odb):
        sys.exit(f"{odb}: no such database")
    with tempfile.TemporaryDirectory() as workdir:
        script = os.path.join(workdir, "dump.tcl")
        dump = os.path.join(workdir, "instances.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, DIGEST_ODB=os.path.abspath(odb), DIGEST_DUMP=dump)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"openroad could not list the instances of {odb} ({result.returncode}):\n"
                     f"{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        with open(dump) as handle:
            lines = sorted(handle.read().splitlines())
    if not lines:
        sys.exit(f"{odb}: no instances read")
    return lines


def instance_digest(lines):
    return len(lines), hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()


# ============================================================================
# GDS layers
# ============================================================================
# Each worker process reads the GDS once and takes one row of tiles of one
# layer at a time. A layer's digest is the hash over the hashes of its rows
# that hold polygons, so it does not depend on the frame or the job order.
worker = {}


def exact_area(area, dbu):
    return str(decimal.Decimal(area) * decimal.Decimal(repr(dbu)) ** 2)


def open_gds(gds):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds}: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    tile = round(TILE_UM / layout.dbu)
    box = top.bbox()
    frame = db.Box(box.left // tile * tile, box.bottom // tile * tile,
                   -(-box.right // tile) * tile, -(-box.top // tile) * tile)
    return layout, top, tile, frame


def start_worker(gds):
    worker["layout"], worker["top"], worker["tile"], worker["frame"] = open_gds(gds)


def row_digest(job):
    """Merged polygons of one row of tiles, sorted, with their count, area and hash."""
    number, datatype, bottom = job
    layout, top, tile, frame = worker["layout"], worker["top"], worker["tile"], worker["frame"]
    row = db.Box(frame.left, bottom, frame.right, bottom + tile)
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = 1
    tiles.frame = row.to_dtype(layout.dbu)
    tiles.tile_origin(row.left * layout.dbu, row.bottom * layout.dbu)
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.input("shapes", layout, top.cell_index(), layout.find_layer(number, datatype))
    pieces = db.Region()
    tiles.output("pieces", pieces)
    tiles.queue("_output(pieces, (shapes & _tile).merged, false);")
    tiles.execute(f"digest {number}/{datatype}")
    count = pieces.count()
    if count == 0:
        return job, 0, 0, None

    # One call lists every polygon, because a Python loop over millions is slow.
    strings = pieces.to_s(count + 1).split(");(")
    if len(strings) != count:
        raise RuntimeError(f"{number}/{datatype}: polygon listing gave {len(strings)} pieces for {count} polygons")
    strings = [piece.strip("()") for piece in strings]
    strings.sort()
    digest = hashlib.sha256(("\n".join(strings) + "\n").encode()).hexdigest()
    return job, count, pieces.area(), digest


def flat_texts(layout, top, index):
    """Flat texts of a layer: string, position and orientation, sorted."""
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    strings = []
    for shape in shapes.each():
        text = shape.shape().text.transformed(shape.trans())
        strings.append(f"{text.string}\t{text.x},{text.y}\t{text.trans.rot}\t{int(text.trans.is_mirror())}")
    return sorted(strings)


def text_digest(job):
    number, datatype, _ = job
    strings = flat_texts(worker["layout"], worker["top"], worker["layout"].find_layer(number, datatype))
    return job, len(strings), 0, hashlib.sha256(("\n".join(strings) + "\n").encode()).hexdigest()


def run_job(job):
    try:
        return (text_digest if job[2] is None else row_digest)(job)
    except Exception as error:
        return job, None, None, f"{type(error).__name__}: {error}"


def layer_digests(gds, names, processes):
    layout, top, tile, frame = open_gds(gds)
    log(f"read {gds}: top cell {top.name}, {len(layout.layer_indexes())} layers, {processes} processes")

    # Jobs, largest layers first
    weights, jobs = {}, []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        weights[pair] = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell()):
            jobs.append((*pair, None))
    rows = range(frame.bottom, frame.top, tile)
    jobs += [(*pair, bottom) for pair in weights for bottom in rows]
    jobs.sort(key=lambda job: -weights[job[:2]])

    results = {pair: {"rows": [], "polygons": 0, "area": 0, "texts": 0, "text_sha256": None} for pair in weights}
    context = multiprocessing.get_context("spawn")
    with context.Pool(processes, initializer=start_worker, initargs=(gds,)) as pool:
        for (number, datatype, bottom), count, area, digest in pool.imap_unordered(run_job, jobs):
            if count is None:
                raise RuntimeError(f"{number}/{datatype}: {digest}")
            entry = results[number, datatype]
            if bottom is None:
                entry["texts"], entry["text_sha256"] = count, digest
            elif count:
                entry["rows"].append(f"{bottom} {count} {digest}")
                entry["polygons"] += count
                entry["area"] += area

    digests = {}
    for (number, datatype), entry in results.items():
        rows = sorted(entry["rows"], key=lambda line: int(line.split()[0]))
        digest = hashlib.sha256(("\n".join(rows) + f"\ntexts {entry['texts']} {entry['text_sha256']}\n").encode())
        digests[f"{number}/{datatype}"] = {"name": layer_name(names, number), "polygons": str(entry["polygons"]),
                                           "area": exact_area(entry["area"], layout.dbu), "texts": str(entry["texts"]),
                                           "sha256": digest.hexdigest()}
    return digests, layout.dbu


# ============================================================================
# Digest file
# ============================================================================
def method_line(dbu):
    return (f"method     klayout {db.__version__}  dbu {dbu}  tile {TILE_UM:g} um  "
            f"merged polygons cut by tile, sorted and hashed by row of tiles")


def write_digest(path, command, instances, digests, dbu):
    count, digest = instances
    lines = [f"# Generated by eco/release_digest.py, do not edit. Command: {command}",
             method_line(dbu),
             f"instances  count {count}  sha256 {digest}"]
    for key, entry in sorted(digests.items(), key=lambda item: tuple(map(int, item[0].split("/")))):
        lines.append(f"layer      {entry['name']:<11} {key:<7} polygons {entry['polygons']:>9}  "
                     f"area {entry['area']:>22} um2  texts {entry['texts']:>6}  sha256 {entry['sha256']}")
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def read_digest(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such digest")
    method, instances, digests = None, None, {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "method":
            method = line
        elif fields[0] == "instances" and len(fields) == 5:
            instances = (int(fields[2]), fields[4])
        elif fields[0] == "layer" and len(fields) == 12:
            digests[fields[2]] = {"name": fields[1], "polygons": fields[4], "area": fields[6],
                                  "texts": fields[9], "sha256": fields[11]}
        else:
            sys.exit(f"{path}:{number}: line not understood: {line}")
    if method is None or instances is None or not digests:
        sys.exit(f"{path}: method, instances or layer lines missing")
    return method, instances, digests


# ============================================================================
# Check
# ============================================================================
def held_names(held_text, changeable_text, known):
    held, changeable = parse_layer_list(held_text), parse_layer_list(changeable_text)
    unknown = [name for name in held + changeable if name != "all" and name not in known]
    if unknown:
        sys.exit(f"unknown layer names {unknown}: names follow the kit's layer table (Metal1, Via1, TopMetal2, ...)")
    chosen = known if "all" in held else set(held)
    return chosen - set(changeable)


def compare(reference, current, held):
    failures, notes = [], []
    (ref_count, ref_digest), (count, digest) = reference["instances"], current["instances"]
    if (ref_count, ref_digest) != (count, digest):
        failures.append(f"instance places differ: {ref_count} instances in the digest, {count} now"
                        + ("" if ref_count != count else ", same count, so at least one instance moved, turned or changed master or status")
                        + " (--dump-instances lists them for a diff)")
    for key in sorted(set(reference["layers"]) | set(current["layers"]), key=lambda text: tuple(map(int, text.split("/")))):
        old, new = reference["layers"].get(key), current["layers"].get(key)
        if old == new:
            continue
        name = (old or new)["name"]
        if old is None:
            text = f"{name} {key} is new: {new['polygons']} polygons, {new['texts']} texts"
        elif new is None:
            text = f"{name} {key} is gone: it had {old['polygons']} polygons, {old['texts']} texts"
        else:
            changes = [f"{field} {old[field]} -> {new[field]}" for field in ("polygons", "area", "texts") if old[field] != new[field]]
            text = f"{name} {key} differs: {', '.join(changes) if changes else 'same counts and area, other geometry'}"
        (failures if name in held else notes).append(text)
    return failures, notes


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Write or check the digest of a released database and its finished GDS")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    parser.add_argument("--held", help="layer names that must not change, or all")
    parser.add_argument("--changeable", default="", help="layer names taken out of the held list")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--dump-instances", metavar="FILE", help="also write the sorted instance lines, for a diff")
    args = parser.parse_args()
    started = time.time()
    names = kit_layer_names()

    reference = None
    if args.check:
        if not args.held:
            sys.exit("--check needs --held")
        method, instances, layers = read_digest(args.check)
        reference = {"method": method, "instances": instances, "layers": layers}
        held_names(args.held, args.changeable, set(names.values()) | {entry["name"] for entry in layers.values()})

    lines = instance_lines(args.odb)
    if args.dump_instances:
        with open(args.dump_instances, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    instances = instance_digest(lines)
    log(f"{instances[0]} instances read from {args.odb}")
    try:
        layers, dbu = layer_digests(args.gds, names, args.threads)
    except (RuntimeError, OSError) as error:
        sys.exit(f"{args.gds}: {error}")
    log(f"{len(layers)} layers read from {args.gds}")

    if args.write:
        command = " ".join(["eco/release_digest.py"] + sys.argv[1:])
        write_digest(args.write, command, instances, layers, dbu)
        log(f"wrote {args.write} in {time.time() - started:.0f} s")
        return

    if reference["method"] != method_line(dbu):
        sys.exit(f"digest method differs, so nothing can be compared:\n  digest: {reference['method']}\n  now:    {method_line(dbu)}")
    present = {entry["name"] for entry in list(layers.values()) + list(reference["layers"].values())}
    held = held_names(args.held, args.changeable, set(names.values()) | present)
    failures, notes = compare(reference, {"instances": instances, "layers": layers}, held)
    for note in notes:
        print(f"NOTE (not held): {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    log(f"checked {args.odb} and {args.gds} against {args.check} in {time.time() - started:.0f} s: "
        f"{len(failures)} held differences, {len(notes)} on other layers")
    print(f"held layers present: {' '.join(sorted(held & present))}")
    if failures:
        sys.exit(1)
    print("PASS: instance places and every held layer match the digest")


if __name__ == "__main__":
    main()
