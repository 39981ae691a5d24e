#!/usr/bin/env python3
"""Compare the block's abstract with that of the release it must replace."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

BAND_LAYER = "M7"


class Failure(Exception):
    pass


# LEF reading: words with the comments taken out, and ';' as a word of its own
def words_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#.*", "", text)
    return text.replace(";", " ; ").split()


class Words:
    def __init__(self, path):
        self.path = path
        self.words = words_of(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise Failure(f"{self.path} ends inside a statement")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        values = []
        while (word := self.next()) != ";":
            values.append(word)
        return values


def to_dbu(value, dbu, path):
    try:
        scaled = Decimal(value) * dbu
    except InvalidOperation:
        raise Failure(f"{path}: {value} is not a number")
    if scaled != scaled.to_integral_value():
        raise Failure(f"{path}: {value} um is off the database grid")
    return int(scaled)


# Shapes of a port or of the obstructions, up to their END: (layer, kind,
# coordinates), with RECT corners ordered
def shapes_of(words, dbu, what):
    shapes = []
    layer = None
    while (word := words.next()) != "END":
        values = words.statement()
        if word == "LAYER":
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Failure(f"{words.path}: a {word} in {what} comes before any LAYER")
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [to_dbu(value, dbu, words.path) for value in values]
            if word == "RECT":
                if len(points) != 4:
                    raise Failure(f"{words.path}: a RECT in {what} has {len(points)} numbers")
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, word, tuple(points)))
        elif word == "VIA":
            shapes.append((None, "VIA", tuple(values)))
        elif word not in ("CLASS", "WIDTH"):
            raise Failure(f"{words.path}: {word} in {what} not understood")
    return shapes


def read_abstract(path, macro):
    words = Words(path)
    dbu = 100
    found = None
    while words.index < len(words.words):
        word = words.next()
        if word == "UNITS":
            while (word := words.next()) != "END":
                values = words.statement()
                if word == "DATABASE" and values[0] == "MICRONS":
                    dbu = int(values[1])
            words.next()
        elif word == "MACRO":
            name = words.next()
            block = read_macro(words, name, dbu)
            if name == macro:
                found = block
        elif word == "END":
            words.next()
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
            raise Failure(f"{path}: {word} sections belong in the technology LEF")
        else:
            words.statement()
    if found is None:
        raise Failure(f"{path} has no macro {macro}")
    found["dbu"] = dbu
    return found


def read_macro(words, name, dbu):
    block = {"class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise Failure(f"{words.path}: macro {name} ends with another name")
            break
        if word == "PIN":
            pin = words.next()
            if pin in block["pins"]:
                raise Failure(f"{words.path}: pin {pin} comes twice")
            block["pins"][pin] = read_pin(words, pin, dbu)
        elif word == "OBS":
            block["obstructions"] += shapes_of(words, dbu, "OBS")
        else:
            values = words.statement()
            if word == "CLASS":
                block["class"] = " ".join(values)
            elif word == "SIZE" and len(values) == 3 and values[1] == "BY":
                block["size"] = (to_dbu(values[0], dbu, words.path), to_dbu(values[2], dbu, words.path))
            elif word == "ORIGIN" and len(values) == 2:
                block["origin"] = tuple(to_dbu(value, dbu, words.path) for value in values)
    if block["size"] is None:
        raise Failure(f"{words.path}: macro {name} has no SIZE")
    width, height = block["size"]
    x0, y0 = -block["origin"][0], -block["origin"][1]
    block["die"] = (x0, y0, x0 + width, y0 + height)
    return block


def read_pin(words, name, dbu):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise Failure(f"{words.path}: pin {name} ends with another name")
            return pin
        if word == "PORT":
            pin["ports"].append(shapes_of(words, dbu, f"pin {name}"))
            continue
        values = words.statement()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(values)


# M7 openings: the parts of the die that no M7 obstruction covers, in
# vertical slabs between the x edges of the die and of the obstructions,
# slabs with the same open spans merged
def openings(block):
    x1, y1, x2, y2 = block["die"]
    rects = [points for layer, kind, points in block["obstructions"] if layer == BAND_LAYER and kind == "RECT"]
    if any(layer == BAND_LAYER and kind != "RECT" for layer, kind, points in block["obstructions"]):
        raise Failure(f"the {BAND_LAYER} obstructions are not all rectangles")
    xs = sorted({x1, x2} | {x for rect in rects for x in (rect[0], rect[2]) if x1 < x < x2})
    regions = []
    for low, high in zip(xs, xs[1:]):
        cover = sorted((r[1], r[3]) for r in rects if r[0] <= low and r[2] >= high)
        spans = []
        bottom = y1
        for c1, c2 in cover:
            if c1 > bottom:
                spans.append((bottom, min(c1, y2)))
            bottom = max(bottom, c2)
        if bottom < y2:
            spans.append((bottom, y2))
        spans = [span for span in spans if span[1] > span[0]]
        if regions and regions[-1][1] == low and regions[-1][2] == spans:
            regions[-1][1] = high
        elif spans:
            regions.append([low, high, spans])
    return [(low, high, tuple(spans)) for low, high, spans in regions]


def read_bands(path, dbu):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    bands = []
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            words = line.split()
            if len(words) != 5:
                raise Failure(f"{path}: line not understood: {line.strip()}")
            bands.append((to_dbu(words[3], dbu, path), to_dbu(words[4], dbu, path)))
    if not bands:
        raise Failure(f"{path} lists no bands")
    return bands


def um(value, dbu):
    return f"{Decimal(value) / dbu:f}"


def box(points, dbu):
    return " ".join(um(value, dbu) for value in points)


def shape_text(shape, dbu):
    layer, kind, points = shape
    if kind == "VIA":
        return "VIA " + " ".join(points)
    return f"{layer} {kind.lower()} {box(points, dbu)}"


def opening_text(opening, dbu):
    low, high, spans = opening
    heights = ", ".join(f"{um(bottom, dbu)} to {um(top, dbu)}" for bottom, top in spans)
    return f"x {um(low, dbu)} to {um(high, dbu)} um, y {heights} um"


# One line for a pin's shapes: a single rectangle replaced by another is
# named as moved, resized or on another layer
def shape_change(reference, candidate, dbu):
    missing = list((Counter(reference) - Counter(candidate)).elements())
    extra = list((Counter(candidate) - Counter(reference)).elements())
    if len(missing) == 1 and len(extra) == 1 and missing[0][1] == extra[0][1] == "RECT":
        (old_layer, _, old), (new_layer, _, new) = missing[0], extra[0]
        notes = []
        if old_layer != new_layer:
            notes.append(f"is on {new_layer}, the reference on {old_layer}")
        old_size = (old[2] - old[0], old[3] - old[1])
        new_size = (new[2] - new[0], new[3] - new[1])
        if old_size != new_size:
            notes.append(f"resized from {um(old_size[0], dbu)} x {um(old_size[1], dbu)} "
                         f"to {um(new_size[0], dbu)} x {um(new_size[1], dbu)} um")
        dx = Decimal(new[0] + new[2] - old[0] - old[2]) / 2
        dy = Decimal(new[1] + new[3] - old[1] - old[3]) / 2
        if dx or dy:
            notes.append(f"moved by {um(dx, dbu)}, {um(dy, dbu)} um")
        return ", ".join(notes) + f" ({shape_text(missing[0], dbu)} in the reference)"
    notes = []
    if missing:
        notes.append(f"{shapes(len(missing))} of the reference missing, the first {shape_text(missing[0], dbu)}")
    if extra:
        notes.append(f"{shapes(len(extra))} not in the reference, the first {shape_text(extra[0], dbu)}")
    return "; ".join(notes)


def shapes(count):
    return f"{count} shape" + ("s" if count > 1 else "")


def compare(reference, candidate, bands):
    dbu = reference["dbu"]
    faults = []
    if candidate["dbu"] != dbu:
        return [f"the abstract has {candidate['dbu']} database units per um, the reference {dbu}"], 0
    for key, what in (("size", "size"), ("origin", "origin")):
        if candidate[key] != reference[key]:
            faults.append(f"{what} {box(candidate[key], dbu)} um, the reference {box(reference[key], dbu)} um")
    if candidate["class"] != reference["class"]:
        faults.append(f"class {candidate['class']}, the reference {reference['class']}")

    # Pins
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        old = reference["pins"].get(name)
        new = candidate["pins"].get(name)
        if new is None:
            faults.append(f"pin {name} is missing")
            continue
        if old is None:
            faults.append(f"pin {name} is not in the reference")
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if new[key] != old[key]:
                faults.append(f"pin {name} has {key.lower()} {new[key]}, the reference {old[key]}")
        if len(new["ports"]) != len(old["ports"]):
            faults.append(f"pin {name} has {len(new['ports'])} ports, the reference {len(old['ports'])}")
        old_shapes = [shape for port in old["ports"] for shape in port]
        new_shapes = [shape for port in new["ports"] for shape in port]
        if Counter(old_shapes) != Counter(new_shapes):
            faults.append(f"pin {name} " + shape_change(old_shapes, new_shapes, dbu))

    # Obstructions, shape by shape
    old_obstructions = Counter(reference["obstructions"])
    new_obstructions = Counter(candidate["obstructions"])
    for shape in sorted((old_obstructions - new_obstructions).elements(), key=str):
        faults.append(f"obstruction {shape_text(shape, dbu)} of the reference is missing")
    for shape in sorted((new_obstructions - old_obstructions).elements(), key=str):
        faults.append(f"obstruction {shape_text(shape, dbu)} is not in the reference")

    # M7 openings: the same in both, and one over each reserved band
    old_openings = openings(reference)
    new_openings = openings(candidate)
    for opening in sorted(set(old_openings) - set(new_openings)):
        faults.append(f"{BAND_LAYER} opening {opening_text(opening, dbu)} of the reference is closed")
    for opening in sorted(set(new_openings) - set(old_openings)):
        faults.append(f"{BAND_LAYER} opening {opening_text(opening, dbu)} is not in the reference")
    for label, found, block in (("the abstract", new_openings, candidate),
                                ("the reference", old_openings, reference)):
        full = [(low, high) for low, high, spans in found if spans == ((block["die"][1], block["die"][3]),)]
        matched = len(full) == len(found) == len(bands) and \
            all(low <= band_low and high >= band_high for (low, high), (band_low, band_high) in zip(full, bands))
        if not matched:
            faults.append(f"{label} has {len(found)} {BAND_LAYER} openings ({len(full)} over the full height), "
                          f"not one over each of the {len(bands)} reserved bands")
    return faults, len(new_openings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the release to replace")
    parser.add_argument("--lef", required=True, help="abstract to compare with it")
    parser.add_argument("--bands", required=True, help="reserved M7 bands, one line each")
    parser.add_argument("--macro", default="pmc")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference, args.macro)
        candidate = read_abstract(args.lef, args.macro)
        bands = read_bands(args.bands, reference["dbu"])
        faults, opening_count = compare(reference, candidate, bands)
    except Failure as error:
        print(f"abstract_compare: FAIL {error}")
        return 1

    for fault in faults:
        print(f"abstract_compare: FAIL {fault}")
    if faults:
        count = f"{len(faults)} difference" + ("s" if len(faults) > 1 else "")
        print(f"abstract_compare: FAIL {count} between {args.lef} and {args.reference}")
        return 1
    print(f"abstract_compare: PASS {args.lef} equals {args.reference}: {len(candidate['pins'])} pins, "
          f"{len(candidate['obstructions'])} obstruction shapes, {opening_count} {BAND_LAYER} openings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
