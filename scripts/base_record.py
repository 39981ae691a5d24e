#!/usr/bin/env python3
"""Base of a final layout: its instances and its layers below M1, as a plain
record that a metal-only ECO must keep. Run with a Python that has klayout.

Usage: base_record.py write --def FINAL.def --gds FINAL.gds --output RECORD
       base_record.py compare REFERENCE RECORD
"""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
from pathlib import Path

# Layers of the ASAP7 GDS by number, as the kit's KLayout layer properties
# name them. Every datatype on a front-end or middle-of-line number is
# hashed; the metals, vias and markers above them are left out.
FRONT_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
    98: "LVT", 99: "SRAMDRC", 110: "SRAMVT",
}
# Drawn layers that the record lists even where the GDS has none of them
FRONT_DRAWN = [(number, 0) for number in FRONT_LAYERS if number != 3]
PURPOSES = {0: "", 2: ".label", 3: ".net", 4: ".blockage", 251: ".pin"}
BACK_LAYERS = {
    19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
    100: "BOUNDARY", 101: "TEXT", 235: "DIEAREA",
}
# The GDS merge gives the DEF's placement blockages a layer of its own,
# the first number that the layer map leaves free; no mask is made from it
BLOCKAGE_LAYER = 31

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LIMIT = 5


class Failure(Exception):
    pass


def shown(path):
    """A path as the record names it: relative to the work tree, else the file name."""
    relative = os.path.relpath(path)
    return Path(path).name if relative.startswith("..") else relative


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


# DEF: units, die and every component with its master and placement
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path} has no units, die area or COMPONENTS section")
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(corners) < 2:
        raise Failure(f"{path}: the die area is not understood")

    instances = {}
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: component statement not understood: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        found = placement.findall(statement)
        if len(found) != 1 or found[0][3] not in ORIENTS:
            raise Failure(f"{path}: component {name} has no single placement (unplaced or not understood)")
        if name in instances:
            raise Failure(f"{path}: component {name} appears twice")
        _, x, y, orient = found[0]
        instances[name] = (master, int(x), int(y), orient)
    if len(instances) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS says {section.group(1)}, the section holds {len(instances)}")
    return {"units": units.group(1), "die": " ".join(f"{x} {y}" for x, y in corners), "instances": instances}


# GDS: one digest per front-end layer over the flattened, merged shapes.
# klayout is imported only here, so that a comparison runs in any Python.
LAYOUT = None


def layer_name(number, datatype):
    purpose = PURPOSES.get(datatype, f".{datatype}")
    return FRONT_LAYERS[number] + purpose


def digest(key):
    """Union of the layer's shapes over the whole layout, each polygon
    written from its normalized hull and its sorted holes, the polygons
    sorted, and the texts by string and position."""
    import klayout.db as db

    number, datatype = key
    index = LAYOUT.find_layer(number, datatype)
    lines = []
    polygons = texts = 0
    if index is not None:
        top = LAYOUT.top_cell()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        for polygon in region.each():
            hull = ";".join(f"{point.x},{point.y}" for point in polygon.each_point_hull())
            holes = sorted(";".join(f"{point.x},{point.y}" for point in polygon.each_point_hole(hole))
                           for hole in range(polygon.holes()))
            lines.append("P " + " H ".join([hull] + holes))
        polygons = len(lines)
        for text in db.Texts(top.begin_shapes_rec(index)).each():
            lines.append(f"T {text.trans.disp.x},{text.trans.disp.y} {text.string}")
        texts = len(lines) - polygons
    lines.sort()
    sha = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return key, polygons, texts, sha


def read_gds(path, jobs):
    global LAYOUT
    import klayout.db as db

    if not Path(path).is_file():
        raise Failure(f"cannot read {path}: no such file")
    LAYOUT = db.Layout()
    try:
        LAYOUT.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = LAYOUT.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, not one")

    keys = set(FRONT_DRAWN)
    unknown = []
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if info.layer in FRONT_LAYERS:
            keys.add((info.layer, info.datatype))
        elif info.layer not in BACK_LAYERS and info.layer != BLOCKAGE_LAYER:
            unknown.append(f"{info.layer}/{info.datatype}")
    if unknown:
        raise Failure(f"{path} has layers that the record does not know: {', '.join(sorted(unknown))}")

    # Largest layers first, so that the workers finish together
    def size(key):
        index = LAYOUT.find_layer(*key)
        return 0 if index is None else sum(cell.shapes(index).size() for cell in LAYOUT.each_cell())

    work = sorted(keys, key=size, reverse=True)
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(digest, work, chunksize=1)
    else:
        results = [digest(key) for key in work]
    return {"units": round(1 / LAYOUT.dbu), "layers": sorted(results)}


def write(args):
    layout = read_def(args.def_file)
    gds = read_gds(args.gds, args.jobs)
    lines = [
        f"# Generated by scripts/base_record.py from {shown(args.def_file)} and {shown(args.gds)}; do not edit",
        "# instance NAME MASTER X Y ORIENT, in DEF units; sorted by name",
        "# layer NUMBER/DATATYPE NAME POLYGONS TEXTS SHA256, over the union of the layer's shapes",
        f"units {layout['units']}",
        f"die {layout['die']}",
        f"gds_units {gds['units']}",
    ]
    for name in sorted(layout["instances"]):
        master, x, y, orient = layout["instances"][name]
        lines.append(f"instance {name} {master} {x} {y} {orient}")
    for (number, datatype), polygons, texts, sha in gds["layers"]:
        lines.append(f"layer {number}/{datatype} {layer_name(number, datatype)} {polygons} {texts} {sha}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"base_record: {args.output}, {len(layout['instances'])} instances, {len(gds['layers'])} layers below M1")


# Comparison of two records
def read_record(path):
    record = {"outline": {}, "instances": {}, "layers": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("units", "die", "gds_units"):
            record["outline"][words[0]] = " ".join(words[1:])
        elif words[0] == "instance" and len(words) == 6:
            record["instances"][words[1]] = " ".join(words[2:])
        elif words[0] == "layer" and len(words) == 6:
            record["layers"][words[1]] = tuple(words[2:])
        else:
            raise Failure(f"{path}:{number}: line not understood")
    if not record["instances"] or not record["layers"] or len(record["outline"]) != 3:
        raise Failure(f"{path} is not a whole base record")
    return record


def differences(reference, record, describe):
    changed = []
    for key in sorted(set(reference) | set(record)):
        before, after = reference.get(key), record.get(key)
        if after is None:
            changed.append(f"{key} missing")
        elif before is None:
            changed.append(f"{key} added ({describe(after)})")
        elif before != after:
            changed.append(f"{key} ({describe(before)}, now {describe(after)})")
    return changed


def layer(words):
    name, polygons, texts, sha = words
    return f"{name}: {polygons} polygons, {texts} texts, sha256 {sha[:12]}"


def compare(args):
    reference = read_record(args.reference)
    record = read_record(args.record)
    parts = [
        ("outline", "units, die and GDS units", lambda value: value),
        ("instances", "{count} instances in master, origin and orientation", lambda value: value),
        ("layers", "{count} layers below M1", layer),
    ]
    failed = False
    for part, what, describe in parts:
        changed = differences(reference[part], record[part], describe)
        count = len(reference[part])
        if changed:
            more = f"; {len(changed) - LIMIT} more" if len(changed) > LIMIT else ""
            print(f"base_check: FAIL {part}: {len(changed)} of {count} differ from {args.reference}: "
                  f"{'; '.join(changed[:LIMIT])}{more}")
            failed = True
        else:
            print(f"base_check: PASS {part}: {what.format(count=count)} equal {args.reference}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("--jobs", type=int, default=4)
    comparer = commands.add_parser("compare")
    comparer.add_argument("reference")
    comparer.add_argument("record")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write(args)
            return 0
        return compare(args)
    except Failure as error:
        print(f"{'base_record' if args.command == 'write' else 'base_check'}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
