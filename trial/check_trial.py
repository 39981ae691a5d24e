#!/usr/bin/env python3
"""Checks of the routed chip-level trial: opens, router DRC, and wires over the block."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from lef import layer_rects

BUS_NETS = 64
FAULTS_SHOWN = 10


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, message, items=()):
        self.count += 1
        print(f"check_trial: FAIL {message}")
        items = list(items)
        for item in items[:FAULTS_SHOWN]:
            print(f"check_trial:   {item}")
        if len(items) > FAULTS_SHOWN:
            print(f"check_trial:   and {len(items) - FAULTS_SHOWN} more")


def dbu(value, units):
    return round(float(value) * units)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# Technology: layer rules and fixed vias
def read_tech(path, units):
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        layers[name] = {
            "type": kind.group(1) if kind else "",
            "width": dbu(width.group(1), units) if width else 0,
            "spacing": dbu(spacing.group(1), units) if spacing else 0,
            "pitch": dbu(pitch.group(1), units) if pitch else 0,
        }
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        vias[name] = layer_rects(body, units)
    return layers, vias


# The block's abstract: size and signal pin shapes
def read_block(path, units):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) != "SIGNAL":
            continue
        pins[name] = layer_rects(body, units)
    return macro.group(1), (dbu(size.group(1), units), dbu(size.group(2), units)), pins


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;\s*$(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [part.strip() for part in re.split(r"^\s*-\s+", body, flags=re.M) if part.strip()]


def via_from_rule(text):
    words = text.split()
    values = {}
    for index, word in enumerate(words):
        if word in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            values[word] = [int(value) for value in words[index + 1:index + 3]]
        elif word in ("ENCLOSURE", "OFFSET"):
            values[word] = [int(value) for value in words[index + 1:index + 5]]
        elif word == "LAYERS":
            values[word] = words[index + 1:index + 4]
    bottom, cut, top = values["LAYERS"]
    cut_width, cut_height = values["CUTSIZE"]
    space_x, space_y = values.get("CUTSPACING", [0, 0])
    rows, columns = values.get("ROWCOL", [1, 1])
    origin_x, origin_y = values.get("ORIGIN", [0, 0])
    enclosure = values.get("ENCLOSURE", [0, 0, 0, 0])
    offset = values.get("OFFSET", [0, 0, 0, 0])
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = origin_x - array_width // 2 + column * (cut_width + space_x)
            y = origin_y - array_height // 2 + row * (cut_height + space_y)
            shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - array_width // 2 - enclose_x, y - array_height // 2 - enclose_y,
                               x + array_width // 2 + enclose_x, y + array_height // 2 + enclose_y)))
    return shapes


# The routed top: outline, tracks, block, pins and net shapes
def read_def(path, layers, vias, fail):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = tuple(int(value) for value in re.search(
        r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups())
    tracks = {(layer, axis): (int(start), int(step))
              for axis, start, step, layer in re.findall(
                  r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)}

    for statement in statements(section(text, "VIAS")):
        name = statement.split()[0]
        if "VIARULE" in statement:
            vias[name] = via_from_rule(statement)
        else:
            vias[name] = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        found = re.match(r"(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components[name] = (master, int(x), int(y), orientation)
        else:
            fail(f"component not placed: {statement.split()[0]}")

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = statement.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not (net and shape and place) or place.group(3) != "N":
            fail(f"pin {name} has no placed shape in the form the check reads")
            continue
        layer, *box = shape.groups()
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(value) for value in box]
        pins[name] = (net.group(1), layer, (x + box[0], y + box[1], x + box[2], y + box[3]))

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        shapes = []
        routed = re.search(r"\+\s*ROUTED\s+(.*?)(?=\+\s*[A-Z]+\s|;?\s*$)", statement, re.S)
        if routed:
            for part in re.split(r"\bNEW\b", routed.group(1)):
                shapes.extend(route_shapes(name, part, layers, vias, fail))
        nets[name] = (terminals, shapes)
    return units, die, tracks, components, pins, nets


def route_shapes(net, text, layers, vias, fail):
    tokens = re.findall(r"\(|\)|[^\s()]+", text.replace(";", " "))
    if not tokens:
        return []
    layer = tokens.pop(0)
    width = layers.get(layer, {}).get("width", 0)
    if not width:
        fail(f"net {net}: wire on unknown layer {layer}")
        return []
    shapes = []
    points = []
    last = None
    while tokens:
        token = tokens.pop(0)
        if token == "(":
            values = []
            while tokens and tokens[0] != ")":
                values.append(tokens.pop(0))
            tokens.pop(0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            points.append((x, y, extension))
            last = (x, y)
        elif token == "RECT":
            box = []
            tokens.pop(0)
            while tokens[0] != ")":
                box.append(int(tokens.pop(0)))
            tokens.pop(0)
            x, y = last
            shapes.append(("patch", layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        elif token in ("MASK", "STYLE"):
            tokens.pop(0)
        elif token in ("TAPER",):
            continue
        elif token == "VIRTUAL":
            fail(f"net {net}: virtual wire, which the check does not read")
            return shapes
        elif token in vias:
            x, y = last
            shapes.append(("via", token, [(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                                          for via_layer, box in vias[token]]))
        else:
            fail(f"net {net}: unread word {token} in its wiring")
            return shapes
    half = width // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            fail(f"net {net}: diagonal wire on {layer}")
            continue
        if y0 == y1:
            (x0, e0), (x1, e1) = sorted([(x0, e0), (x1, e1)])
            shapes.append(("wire", layer, (x0 - e0, y0 - half, x1 + e1, y0 + half)))
        else:
            (y0, e0), (y1, e1) = sorted([(y0, e0), (y1, e1)])
            shapes.append(("wire", layer, (x0 - half, y0 - e0, x0 + half, y1 + e1)))
    return shapes


def layer_boxes(shape):
    kind, layer, geometry = shape
    return geometry if kind == "via" else [(layer, geometry)]


def connected(nodes):
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(layer_a == layer_b and touches(box_a, box_b)
                   for layer_a, box_a in nodes[first] for layer_b, box_b in nodes[second]):
                parent[root(first)] = root(second)
    return [root(index) for index in range(len(nodes))]


# Band openings in block coordinates, and the block's M7 track offset
def read_openings(path, layers, units):
    pitch, width, spacing = (layers["M7"][key] for key in ("pitch", "width", "spacing"))
    openings = []
    offsets = set()
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        band, first_track, _, x_min, x_max = line.split()
        first = dbu(x_min, units) + pitch // 2
        last = dbu(x_max, units) - pitch // 2
        offsets.add(first - int(first_track) * pitch)
        openings.append((int(band), first - width // 2 - spacing, last + width // 2 + spacing))
    if len(offsets) != 1:
        raise ValueError(f"bands in {path} are not on one track grid")
    return openings, offsets.pop()


def drc_count(report, log, fail):
    path = Path(report)
    if not path.is_file():
        fail(f"no DRC report {report}")
        return None
    entries = 0
    unread = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            entries += 1
        elif line and not re.match(r"(srcs:|bbox\s*=|comment:)", line):
            unread.append(line)
    if unread:
        fail(f"DRC report {report} has lines the check does not read", unread)
        return None
    text = Path(log).read_text() if Path(log).is_file() else ""
    counts = re.findall(r"DRT-0199\]\s+Number of violations\s*=\s*(\d+)", text)
    if "DRT-0198" not in text or not counts:
        fail(f"the router's log {log} does not show a finished detailed route")
        return None
    final = int(counts[-1])
    if final != entries:
        fail(f"the router's last count ({final}) and its report ({entries}) differ")
    return max(final, entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bands", required=True, help="reserved M7 bands of the block")
    parser.add_argument("--drc", required=True, help="detailed router's violation report")
    parser.add_argument("--log", required=True, help="log of the routing run")
    parser.add_argument("--bus-width", type=int, required=True, help="fabric nets in the top")
    args = parser.parse_args()

    fail = Failures()
    def_text = Path(args.def_file).read_text() if Path(args.def_file).is_file() else ""
    if not def_text:
        fail(f"no routed DEF {args.def_file}")
        return 1
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text, re.M).group(1))
    layers, vias = read_tech(args.tech_lef, units)
    master, (block_width, block_height), block_pins = read_block(args.lef, units)
    openings, track_offset = read_openings(args.bands, layers, units)
    _, die, tracks, components, top_pins, nets = read_def(args.def_file, layers, vias, fail)

    # Block placement and track grid
    blocks = [(name, x, y, orientation) for name, (cell, x, y, orientation) in components.items() if cell == master]
    if len(blocks) != 1 or blocks[0][3] != "N":
        fail(f"expected one unturned instance of {master}, found {blocks}")
        return 1
    instance, block_x, block_y, _ = blocks[0]
    block = (block_x, block_y, block_x + block_width, block_y + block_height)
    start, step = tracks.get(("M7", "X"), (None, None))
    block_track = block_x + track_offset
    if step != layers["M7"]["pitch"] or (block_track - start) % step:
        fail(f"the top's M7 tracks (start {start}, step {step}) miss the block's, x = {block_track} + n * {step}")

    # Router's own figures
    violations = drc_count(args.drc, args.log, fail)
    if violations:
        fail(f"the detailed router reports {violations} DRC violations")
    log_text = Path(args.log).read_text() if Path(args.log).is_file() else ""
    summary = re.search(r"^trial: (\d+) nets, (\d+) without wiring", log_text, re.M)
    if not summary:
        fail("the routing run wrote no net summary")
    elif int(summary.group(2)):
        fail(f"the router left {summary.group(2)} of {summary.group(1)} nets without wiring")

    # Terminals and their shapes
    def block_pin_shapes(pin):
        return [(layer, (block_x + box[0], block_y + box[1], block_x + box[2], block_y + box[3]))
                for layer, box in block_pins[pin]]

    def side(box, outline):
        for name, hit in (("north", box[3] == outline[3]), ("south", box[1] == outline[1]),
                          ("east", box[2] == outline[2]), ("west", box[0] == outline[0])):
            if hit:
                return name
        return None

    seen_block_pins = Counter()
    routed = {}
    bus_nets = []
    opens = []
    unrouted = []
    misplaced = []
    for net, (terminals, shapes) in sorted(nets.items()):
        nodes = []
        own_pins = []
        top = []
        for owner, pin in terminals:
            if owner == "PIN":
                if pin not in top_pins:
                    misplaced.append(f"{net}: top pin {pin} not placed")
                    continue
                nodes.append([top_pins[pin][1:]])
                top.append(pin)
            elif owner == instance and pin in block_pins:
                seen_block_pins[pin] += 1
                nodes.append(block_pin_shapes(pin))
                own_pins.extend(block_pin_shapes(pin))
            else:
                misplaced.append(f"{net}: terminal {owner} {pin} is neither a top pin nor a block pin")
        if own_pins and len(top) == 1:
            block_side = side(own_pins[0][1], block)
            top_side = side(top_pins[top[0]][2], die)
            if block_side != top_side:
                misplaced.append(f"{net}: block pin on the {block_side} edge, top pin on the {top_side}")
        elif not own_pins and len(top) == 2:
            bus_nets.append(net)
            sides = sorted(side(top_pins[pin][2], die) or "inside" for pin in top)
            if sides != ["north", "south"]:
                misplaced.append(f"{net}: fabric pins on the {' and '.join(sides)} edges, south and north expected")
        else:
            misplaced.append(f"{net}: {len(top)} top pins and {len(own_pins)} block pin shapes")
        if not shapes:
            unrouted.append(net)
            continue
        terminal_count = len(nodes)
        groups = connected(nodes + [layer_boxes(shape) for shape in shapes])
        if len({groups[index] for index in range(terminal_count)}) > 1:
            opens.append(net)
        routed[net] = (shapes, own_pins)
    missing = sorted(pin for pin in block_pins if seen_block_pins[pin] != 1)
    if missing:
        fail(f"{len(missing)} block pins without exactly one net", missing)
    if misplaced:
        fail(f"{len(misplaced)} nets not joined as the trial's top intends", misplaced)
    if unrouted:
        fail(f"{len(unrouted)} nets without wiring", unrouted)
    if opens:
        fail(f"{len(opens)} nets whose wiring does not join all their pins", opens)
    if len(bus_nets) != args.bus_width or len(bus_nets) < BUS_NETS:
        fail(f"{len(bus_nets)} fabric nets, {args.bus_width} expected and at least {BUS_NETS}")

    # Shapes over the block: M7 inside a band opening, or the net's own pin
    stray = []
    over_layers = Counter()
    over_length = Counter()
    pin_stubs = Counter()
    band_nets = defaultdict(set)
    band_wires = Counter()
    crossing = set()
    for net, (shapes, own_pins) in routed.items():
        for shape in shapes:
            kind = shape[0]
            for layer, box in layer_boxes(shape):
                if not overlaps(box, block):
                    continue
                part = intersection(box, block)
                if any(layer == pin_layer and inside(part, pin_box) for pin_layer, pin_box in own_pins):
                    pin_stubs[layer] += 1
                    continue
                band = None
                if layer == "M7":
                    band = next((index for index, low, high in openings
                                 if block_x + low <= part[0] and part[2] <= block_x + high), None)
                if band is None:
                    stray.append(f"{net}: {kind} on {layer} at ({part[0] / units:.3f}, {part[1] / units:.3f})"
                                 f" - ({part[2] / units:.3f}, {part[3] / units:.3f})")
                    continue
                crossing.add(net)
                if kind == "wire":
                    over_layers[layer] += 1
                    over_length[layer] += max(part[2] - part[0], part[3] - part[1])
                    band_nets[band].add(net)
                    band_wires[band] += 1
    if stray:
        fail(f"{len(stray)} shapes over the block outside the band openings", stray)
    not_crossing = sorted(net for net in bus_nets if net not in crossing)
    if not_crossing:
        fail(f"{len(not_crossing)} of {len(bus_nets)} fabric nets have no wire over the block", not_crossing)

    # Figures
    print(f"check_trial: nets routed {len(routed)} of {len(nets)} ({len(bus_nets)} fabric, "
          f"{len(nets) - len(bus_nets)} to block pins), open {len(opens)}")
    print(f"check_trial: DRC violations {violations if violations is not None else 'unknown'}")
    for layer in sorted(over_layers):
        print(f"check_trial: over the block on {layer}: {over_layers[layer]} wires, "
              f"{over_length[layer] / units:.1f} um")
    for layer in sorted(pin_stubs):
        print(f"check_trial: pin access inside the block's own pins on {layer}: {pin_stubs[layer]} shapes")
    print(f"check_trial: stray shapes over the block {len(stray)}")
    used = [band for band, _, _ in openings if band_nets[band]]
    print(f"check_trial: fabric nets crossing {len(crossing & set(bus_nets))} of {len(bus_nets)}, "
          f"through {len(used)} of {len(openings)} bands")
    for band, low, high in openings:
        print(f"check_trial: band {band:2d} ({low / units:.3f} - {high / units:.3f} um): "
              f"{len(band_nets[band])} nets, {band_wires[band]} wires")
    if fail.count:
        print(f"check_trial: FAIL, {fail.count} checks failed")
        return 1
    print("check_trial: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
