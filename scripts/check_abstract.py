#!/usr/bin/env python3
"""Obstructions of the block's abstract against the reserved M7 bands."""

import argparse
import math
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BAND_LAYER = "M7"


class Failure(Exception):
    pass


def read(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def to_dbu(value, dbu, grid, where):
    try:
        scaled = Decimal(value) * dbu
    except InvalidOperation:
        raise Failure(f"{where}: {value} is not a number")
    if scaled != scaled.to_integral_value() or int(scaled) % grid:
        raise Failure(f"{where}: {value} um is off the manufacturing grid")
    return int(scaled)


# Technology: database units, grid and the band layer's rules
def tech_rules(path, layer):
    text = read(path, "technology LEF")
    text = re.sub(r"#.*", "", re.sub(r'"[^"]*"', '""', text))
    dbu = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    grid = re.search(r"MANUFACTURINGGRID\s+(\S+)\s*;", text)
    body = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.S | re.M)
    if not dbu or not body:
        raise Failure(f"{path} has no database units or no layer {layer}")
    dbu = int(dbu.group(1))
    grid = int(Decimal(grid.group(1)) * dbu) if grid else 1
    body = body.group(1)

    # A vertical layer's x pitch comes first
    def value(keyword):
        match = re.search(rf"^\s*{keyword}\s+([\d.]+)(?:\s+[\d.]+)?\s*;", body, re.M)
        if not match:
            raise Failure(f"{path}: layer {layer} has no {keyword}")
        return Decimal(match.group(1))

    if not re.search(r"^\s*DIRECTION\s+VERTICAL\s*;", body, re.M):
        raise Failure(f"{path}: layer {layer} does not run vertically")
    rules = {"dbu": dbu, "grid": grid, "width": value("WIDTH"), "pitch": value("PITCH"),
             "spacing": Decimal(0), "lengths": [], "table": []}
    for match in re.finditer(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M):
        rules["spacing"] = max(rules["spacing"], Decimal(match.group(1)))
    table = re.search(r"SPACINGTABLE\s+(.*?);", body, re.S)
    if table:
        words = table.group(1).split()
        if not words or words[0] != "PARALLELRUNLENGTH":
            raise Failure(f"{path}: layer {layer} has a spacing table other than PARALLELRUNLENGTH")
        rows = " ".join(words[1:]).split("WIDTH")
        rules["lengths"] = [Decimal(word) for word in rows[0].split()]
        for row in rows[1:]:
            numbers = [Decimal(word) for word in row.split()]
            if len(numbers) != len(rules["lengths"]) + 1:
                raise Failure(f"{path}: layer {layer} has a spacing table row of the wrong length")
            rules["table"].append(numbers)
    return rules


# Spacing for the wider of two shapes at a parallel run; a row or column
# applies above its own width or length
def spacing(rules, width, run):
    result = rules["spacing"]
    if rules["table"]:
        column = max([0] + [index for index, length in enumerate(rules["lengths"]) if run > length])
        row = max([0] + [index for index, numbers in enumerate(rules["table"]) if width > numbers[0]])
        result = max(result, rules["table"][row][column + 1])
    return result


def band_tracks(path, pitch):
    text = read(path, "band list")
    header = re.search(r"x\s*=\s*([\d.]+)\s*\+\s*n\s*\*\s*([\d.]+)\s*um", text)
    if not header:
        raise Failure(f"{path} does not give the track origin and pitch")
    origin, file_pitch = Decimal(header.group(1)), Decimal(header.group(2))
    if file_pitch != pitch:
        raise Failure(f"{path} gives a track pitch of {file_pitch} um, the technology {pitch} um")
    bands = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise Failure(f"{path} line {number} not understood: {line.strip()}")
        first, last = int(words[1]), int(words[2])
        if Decimal(words[3]) != origin + first * pitch - pitch / 2 or \
           Decimal(words[4]) != origin + last * pitch + pitch / 2 or last < first:
            raise Failure(f"{path} line {number}: the band's edges do not match its tracks")
        bands.append((first, last))
    if not bands:
        raise Failure(f"{path} lists no bands")
    return origin, bands


# Abstract: die and obstruction rectangles by layer, with the lines that
# could not be read
def abstract(path, macro, dbu, grid):
    text = read(path, "abstract")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if units and int(units.group(1)) != dbu:
        raise Failure(f"{path} has {units.group(1)} database units per micron, the technology {dbu}")
    lines = text.splitlines()
    start = [index for index, line in enumerate(lines) if re.match(rf"^\s*MACRO\s+{re.escape(macro)}\s*$", line)]
    if len(start) != 1:
        raise Failure(f"{path} has {len(start)} macros named {macro}")
    size = origin = None
    layers = {}
    problems = []
    layer = None
    in_obs = False
    for index in range(start[0] + 1, len(lines)):
        line = lines[index].split("#")[0].strip()
        where = f"{path} line {index + 1}"
        if re.match(rf"^END\s+{re.escape(macro)}$", line):
            break
        if not in_obs:
            if match := re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$", line):
                size = [to_dbu(value, dbu, grid, where) for value in match.groups()]
            elif match := re.match(r"^ORIGIN\s+(\S+)\s+(\S+)\s*;$", line):
                origin = [to_dbu(value, dbu, grid, where) for value in match.groups()]
            elif line == "OBS":
                in_obs = True
            continue
        if line == "END":
            in_obs = False
        elif match := re.match(r"^LAYER\s+([^\s;]+)\s*(.*)$", line):
            layer = match.group(1)
            layers.setdefault(layer, [])
            if match.group(2) != ";":
                problems.append((layer, f'{where} in OBS not understood: "{line}"'))
        elif (match := re.match(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", line)) and layer:
            try:
                x1, y1, x2, y2 = (to_dbu(value, dbu, grid, where) for value in match.groups())
            except Failure as error:
                problems.append((layer, str(error)))
                continue
            layers[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif line:
            problems.append((layer, f'{where} in OBS not understood: "{line}"'))
    else:
        raise Failure(f"{path}: macro {macro} has no END")
    if size is None:
        raise Failure(f"{path}: macro {macro} has no SIZE")
    x0, y0 = (-origin[0], -origin[1]) if origin else (0, 0)
    return (x0, y0, x0 + size[0], y0 + size[1]), layers, problems


# Region arithmetic on the database grid: the parts of union(a) outside
# union(b), as rectangles in vertical slabs
def union_spans(rects, low, high):
    spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= low and x2 >= high and y2 > y1)
    merged = []
    for y1, y2 in spans:
        if merged and y1 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], y2)
        else:
            merged.append([y1, y2])
    return merged


def difference(a, b):
    xs = sorted({x for x1, y1, x2, y2 in a + b for x in (x1, x2)})
    pieces = []
    for low, high in zip(xs, xs[1:]):
        cover = union_spans(b, low, high)
        for y1, y2 in union_spans(a, low, high):
            for c1, c2 in cover:
                if c2 <= y1 or c1 >= y2:
                    continue
                if c1 > y1:
                    pieces.append((low, y1, high, c1))
                y1 = max(y1, c2)
                if y1 >= y2:
                    break
            if y1 < y2:
                pieces.append((low, y1, high, y2))
    return pieces


def describe(pieces, dbu):
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pieces) / dbu ** 2
    x1, y1, x2, y2 = pieces[0]
    for next_x1, next_y1, next_x2, next_y2 in pieces[1:]:
        if next_x1 == x2 and (next_y1, next_y2) == (y1, y2):
            x2 = next_x2
    return f"{area:.3f} um2, the first at x {x1 / dbu:.3f} to {x2 / dbu:.3f} um, y {y1 / dbu:.3f} to {y2 / dbu:.3f} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--bands", required=True, help="reserved M7 bands, one line each")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the flow")
    parser.add_argument("--macro", default="pmc")
    args = parser.parse_args()

    try:
        rules = tech_rules(args.tech_lef, BAND_LAYER)
        dbu, grid = rules["dbu"], rules["grid"]
        track_origin, bands = band_tracks(args.bands, rules["pitch"])
        die, layers, problems = abstract(args.lef, args.macro, dbu, grid)
    except Failure as error:
        print(f"abstract: FAIL {error}")
        return 1

    # Openings: a default-width wire on the outer track keeps the spacing to
    # a wide obstruction over the full height of the block
    die_width, die_height = (die[2] - die[0]) / Decimal(dbu), (die[3] - die[1]) / Decimal(dbu)
    space = spacing(rules, die_width, die_height)
    edge = rules["width"] / 2 + space
    openings = []
    for first, last in bands:
        low = (track_origin + first * rules["pitch"] - edge) * dbu
        high = (track_origin + last * rules["pitch"] + edge) * dbu
        openings.append((die[0] + math.floor(low / grid) * grid, die[0] + math.ceil(high / grid) * grid))
    print(f"abstract: {BAND_LAYER} pitch {rules['pitch']}, width {rules['width']}, spacing {space} um at a run of "
          f"{die_height} um, {len(openings)} openings, band 0 from {openings[0][0] / dbu:.3f} to "
          f"{openings[0][1] / dbu:.3f} um")

    expected = []
    x = die[0]
    for low, high in openings:
        if low < x or high > die[2]:
            print(f"abstract: FAIL {BAND_LAYER} opening {low / dbu:.3f} to {high / dbu:.3f} um "
                  "overlaps another or leaves the die")
            return 1
        expected.append((x, die[1], low, die[3]))
        x = high
    expected.append((x, die[1], die[2], die[3]))
    expected = [rect for rect in expected if rect[2] > rect[0]]

    failed = False
    for layer in CLOSED_LAYERS + [BAND_LAYER] + sorted(set(layers) - set(CLOSED_LAYERS) - {BAND_LAYER}):
        notes = [note for owner, note in problems if owner == layer]
        rects = layers.get(layer)
        if layer not in CLOSED_LAYERS + [BAND_LAYER]:
            notes.insert(0, f"obstructed, which only {CLOSED_LAYERS[0]} to {BAND_LAYER} may be")
        elif rects is None:
            notes.append("has no obstruction")
        elif layer in CLOSED_LAYERS:
            uncovered = difference([die], rects)
            off_die = difference(rects, [die])
            if uncovered:
                notes.append(f"leaves {describe(uncovered, dbu)} of the die uncovered")
            if off_die:
                notes.append(f"obstructs {describe(off_die, dbu)} off the die, over the way into the edge pins")
        else:
            extra = difference(rects, expected)
            off_die = difference(extra, [die])
            in_openings = difference(extra, off_die)
            uncovered = difference(expected, rects)
            if in_openings:
                notes.append(f"obstructs {describe(in_openings, dbu)} inside the openings")
            if off_die:
                notes.append(f"obstructs {describe(off_die, dbu)} off the die")
            if uncovered:
                notes.append(f"leaves {describe(uncovered, dbu)} between the openings uncovered")
        if notes:
            failed = True
            print(f"abstract: FAIL {layer} " + "; ".join(notes))
        elif layer == BAND_LAYER:
            print(f"abstract: PASS {layer} obstructed over the die less {len(openings)} openings "
                  f"({len(rects)} rectangles)")
        else:
            print(f"abstract: PASS {layer} obstructed over the whole die")
    for owner, note in problems:
        if owner is None:
            failed = True
            print(f"abstract: FAIL {note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
