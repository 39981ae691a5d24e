#!/usr/bin/env python3
"""Outline, pins and M7 bands of a released layout, as a plain reference."""

import argparse
import re
import sys
from pathlib import Path

from compare_abstract import BAND_LAYER, Failure, openings, read_abstract

# Pin shapes turn about their placement point as DEF orients a pin
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def points(words, path):
    values = []
    while words and words[0] == "(":
        values.append((int(words[1]), int(words[2])))
        if words[3] != ")":
            raise Failure(f"{path}: a point of more than two numbers")
        del words[:4]
    return values


def place(shape, point, orient):
    turn = ORIENTS[orient]
    (x1, y1), (x2, y2) = (turn(x, y) for x, y in shape)
    return (point[0] + min(x1, x2), point[1] + min(y1, y2), point[0] + max(x1, x2), point[1] + max(y1, y2))


# A DEF pin: direction, use and its ports, each with its placement and
# its rectangles in die coordinates
def read_pin(statement, path):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        index += 1
        if word != "+":
            raise Failure(f"{path}: pin {name}: {word} not understood")
        keyword = words[index]
        index += 1
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
            continue
        if keyword in ("NET", "SPECIAL"):
            index += keyword == "NET"
            continue
        if keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            port = {"status": None, "shapes": []}
            pin["ports"].append(port)
        if keyword == "PORT":
            continue
        if keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            rest = words[index:]
            corners = points(rest, path)
            index = len(words) - len(rest)
            if len(corners) != 2:
                raise Failure(f"{path}: pin {name} has a LAYER shape of {len(corners)} points")
            port["shapes"].append((layer, corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            rest = words[index:]
            point = points(rest, path)
            index = len(words) - len(rest)
            orient = words[index]
            index += 1
            if len(point) != 1 or orient not in ORIENTS:
                raise Failure(f"{path}: pin {name} has a placement not understood")
            port["status"] = (keyword, point[0], orient)
        else:
            raise Failure(f"{path}: pin {name}: + {keyword} not understood")
    for port in pin["ports"]:
        if port["status"] is None:
            raise Failure(f"{path}: pin {name} has a port without a placement")
        status, point, orient = port["status"]
        port["rects"] = [(layer, place(corners, point, orient)) for layer, corners in port["shapes"]]
    return pin


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise Failure(f"{path} has no units or no die area")
    corners = points(die.group(1).replace("(", " ( ").replace(")", " ) ").split(), path)
    if len(corners) != 2:
        raise Failure(f"{path}: the die area is not a rectangle")
    (x1, y1), (x2, y2) = corners
    pins = [read_pin(statement, path) for statement in section(text, "PINS", path).split(";")
            if statement.strip()]

    # Routing blockages on M7, the reserved bands
    bands = []
    if re.search(r"^BLOCKAGES\s", text, re.M):
        for statement in section(text, "BLOCKAGES", path).split(";"):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[:3] != ["-", "LAYER", BAND_LAYER]:
                continue
            if "POLYGON" in words:
                raise Failure(f"{path}: an {BAND_LAYER} blockage is a polygon")
            while "RECT" in words:
                del words[:words.index("RECT") + 1]
                (bx1, by1), (bx2, by2) = points(words, path)
                bands.append((min(bx1, bx2), min(by1, by2), max(bx1, bx2), max(by1, by2)))
    return {"dbu": int(units.group(1)), "die": (x1, y1, x2, y2), "pins": pins, "bands": sorted(bands)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the release")
    parser.add_argument("--lef", help="abstract of the release, for its M7 openings")
    parser.add_argument("--commit", help="commit that the DEF was built from")
    parser.add_argument("--macro", default="pmc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        abstract = read_abstract(args.lef, args.macro) if args.lef else None
    except Failure as error:
        print(f"reference_pins: FAIL {error}")
        return 1
    if abstract and (abstract["dbu"] != layout["dbu"] or abstract["die"] != layout["die"]):
        print(f"reference_pins: FAIL the abstract's outline or units differ from those of {args.def_file}")
        return 1

    origin = f"commit {args.commit}" if args.commit else Path(args.def_file).name
    lines = [f"# Generated by scripts/reference_pins.py from {origin}; do not edit",
             f"# Coordinates in database units, {layout['dbu']} per um",
             f"units {layout['dbu']}",
             "die " + " ".join(map(str, layout["die"]))]
    for pin in sorted(layout["pins"], key=lambda pin: pin["name"]):
        lines.append(f"pin {pin['name']} {pin['direction']} {pin['use']}")
        for port in pin["ports"]:
            status, (x, y), orient = port["status"]
            lines.append(f"port {pin['name']} {status} {x} {y} {orient}")
            for layer, rect in port["rects"]:
                lines.append(f"shape {pin['name']} {layer} " + " ".join(map(str, rect)))
    for band in layout["bands"]:
        lines.append("m7_band " + " ".join(map(str, band)))
    if abstract:
        for low, high, spans in openings(abstract):
            for bottom, top in spans:
                lines.append(f"m7_opening {low} {bottom} {high} {top}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"reference_pins: {args.output}, {len(layout['pins'])} pins, {len(layout['bands'])} M7 bands"
          + (f", {len(openings(abstract))} M7 openings" if abstract else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
