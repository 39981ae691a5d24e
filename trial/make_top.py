#!/usr/bin/env python3
"""Top of the chip-level routing trial, generated from the block's abstract."""

import argparse
import math
import re
import sys
from pathlib import Path

from lef import layer_rects

BLOCK = "pmc"
TOP = "pmc_trial_top"
INSTANCE = "u_pmc"
BUS_LAYER = "M7"


def wire_widths(tech_lef):
    text = Path(tech_lef).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if width:
            widths[name] = round(float(width.group(1)) * 1000)
    return widths


def track_grids(tracks_tcl):
    grids = {}
    for line in Path(tracks_tcl).read_text().splitlines():
        found = re.match(r"\s*make_tracks\s+(\S+)\s+(.*)", line)
        if not found or found.group(1) in grids:
            continue
        options = dict(re.findall(r"-(\w+)\s+([\d.]+)", found.group(2)))
        grids[found.group(1)] = {key: round(float(value) * 1000) for key, value in options.items()}
    return grids


def block_abstract(lef):
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO\s+{BLOCK}\s*$(.*?)^END\s+{BLOCK}\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"make_top: no macro {BLOCK} in {lef}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    width, height = (round(float(value) * 1000) for value in size.groups())
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        shapes = [(layer, *rect) for layer, rect in layer_rects(body, 1000)]
        if len(shapes) != 1:
            sys.exit(f"make_top: pin {name} has {len(shapes)} shapes, one expected")
        pins.append((name, direction, shapes[0]))
    return width, height, pins


def band_span(bands):
    rows = [line.split() for line in Path(bands).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"make_top: no bands in {bands}")
    return round(float(rows[0][3]) * 1000), round(float(rows[-1][4]) * 1000)


def edge(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    if x1 == width:
        return "east"
    if x0 == 0:
        return "west"
    return None


def ports(pins):
    groups = {}
    for name, direction, _ in pins:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(base, (direction, []))[1].append(index)
    declarations = []
    for base, (direction, indices) in groups.items():
        if indices == [None]:
            declarations.append((direction, "", base))
            continue
        if None in indices or sorted(indices) != list(range(min(indices), max(indices) + 1)):
            sys.exit(f"make_top: bus {base} is not a whole range of bits")
        declarations.append((direction, f"[{max(indices)}:{min(indices)}] ", base))
    return declarations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("--bands", required=True, help="reserved M7 bands of the block")
    parser.add_argument("--margin", type=float, default=8.0, help="space around the block, um")
    parser.add_argument("--bus-width", type=int, default=128, help="fabric nets from south to north")
    parser.add_argument("--output", required=True, help="folder for the netlist and the floorplan")
    args = parser.parse_args()

    widths = wire_widths(args.tech_lef)
    grids = track_grids(args.tracks)
    width, height, pins = block_abstract(args.lef)
    if not pins:
        sys.exit(f"make_top: no signal pins in {args.lef}")

    # The block sits on a common step of the tracks of its pin layers and
    # of M7, so that its pins and M7 tracks fall on the top's tracks
    step = {"x": grids[BUS_LAYER]["x_pitch"], "y": grids[BUS_LAYER]["y_pitch"]}
    for _, _, shape in pins:
        axis = "x" if edge(shape, width, height) in ("north", "south") else "y"
        step[axis] = math.lcm(step[axis], grids[shape[0]][f"{axis}_pitch"])
    origin_x = math.ceil(args.margin * 1000 / step["x"]) * step["x"]
    origin_y = math.ceil(args.margin * 1000 / step["y"]) * step["y"]
    die_width = 2 * origin_x + width
    die_height = 2 * origin_y + height

    # Each block pin gets a top pin of the same size on the same side, in
    # line with it
    placements = []
    for name, _, shape in pins:
        layer, x0, y0, x1, y1 = shape
        side = edge(shape, width, height)
        x0, x1, y0, y1 = x0 + origin_x, x1 + origin_x, y0 + origin_y, y1 + origin_y
        depth = {"north": y1 - y0, "south": y1 - y0, "east": x1 - x0, "west": x1 - x0}.get(side)
        if side == "north":
            y0, y1 = die_height - depth, die_height
        elif side == "south":
            y0, y1 = 0, depth
        elif side == "east":
            x0, x1 = die_width - depth, die_width
        elif side == "west":
            x0, x1 = 0, depth
        else:
            sys.exit(f"make_top: pin {name} is not on the block's edge")
        placements.append((name, layer, x0, y0, x1, y1))

    # Fabric bus: pins spread evenly on M7 tracks from the west side of the
    # first band to the east side of the last, wherever the bands are. Pins
    # further out would cross more easily round the block.
    pitch, track_offset = grids[BUS_LAYER]["x_pitch"], grids[BUS_LAYER]["x_offset"]
    wire = widths[BUS_LAYER]
    length = 2 * pitch
    west, east = band_span(args.bands)
    for index in range(args.bus_width):
        target = origin_x + west + (index + 0.5) * (east - west) / args.bus_width
        x = track_offset + round((target - track_offset) / pitch) * pitch
        x0, x1 = x - wire // 2, x + wire // 2
        placements.append((f"fabric_south[{index}]", BUS_LAYER, x0, 0, x1, length))
        placements.append((f"fabric_north[{index}]", BUS_LAYER, x0, die_height - length, x1, die_height))

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    declarations = ports(pins)
    bus = f"[{args.bus_width - 1}:0] "
    lines = [f"// Generated by trial/make_top.py from {args.lef}; do not edit", "",
             f"module {TOP} ("]
    names = [base for _, _, base in declarations] + ["fabric_south", "fabric_north"]
    lines += [f"  {name}," for name in names[:-1]] + [f"  {names[-1]}", ");", ""]
    lines += [f"  {direction} {bits}{base};" for direction, bits, base in declarations]
    lines += [f"  input {bus}fabric_south;", f"  output {bus}fabric_north;", ""]
    lines += ["  assign fabric_north = fabric_south;", ""]
    lines += [f"  {BLOCK} {INSTANCE} ("]
    connections = [f"    .{base}({base})" for _, _, base in declarations]
    lines += [line + "," for line in connections[:-1]] + [connections[-1], "  );", "", "endmodule", ""]
    (output / f"{TOP}.v").write_text("\n".join(lines))

    def microns(value):
        return f"{value / 1000:.3f}"

    floorplan = [f"# Generated by trial/make_top.py from {args.lef}; do not edit",
                 f"set trial_die {{0 0 {microns(die_width)} {microns(die_height)}}}",
                 f"set trial_block {{{INSTANCE} {microns(origin_x)} {microns(origin_y)} "
                 f"{microns(origin_x + width)} {microns(origin_y + height)}}}",
                 "set trial_pins {"]
    floorplan += [f"  {{{name} {layer} {' '.join(microns(value) for value in box)}}}"
                  for name, layer, *box in placements]
    floorplan += ["}", ""]
    (output / f"{TOP}_floorplan.tcl").write_text("\n".join(floorplan))
    print(f"make_top: {len(pins)} block pins, {args.bus_width} fabric nets, die "
          f"{microns(die_width)} x {microns(die_height)} um, block at ({microns(origin_x)}, {microns(origin_y)})")


if __name__ == "__main__":
    main()
