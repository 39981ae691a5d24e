#!/usr/bin/env python3
"""Picture of the cells that an ECO added, over the placement it started
from, with a summary of their nets. Run with a Python that has klayout."""

import argparse
import math
import pathlib
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

CLASSES = [
    ("cone", "copied cones", 0x1f5fd0, "blue"),
    ("tap", "tap buffers", 0xff8c00, "orange"),
    ("flop", "new flops", 0x00a23c, "green squares"),
    ("leaf", "new clock leaf buffers", 0xb000c8, "purple diamonds"),
    ("repair", "repair buffers", 0xe0001b, "red"),
]
DRAWING_ORDER = ["old", "macro", "die", "nets", "long", "tap", "cone", "repair", "flop", "leaf", "legend"]
OLD_CELL_COLOUR = 0xd6d6d6
MACRO_COLOUR = 0x000000
MACRO_HATCH_COLOUR = 0xa0a0a0
NET_COLOUR = 0x7fc4cf
LONG_NET_COLOUR = 0x383838
LONG_NET_UM = 50.0


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                master = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                masters[name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    master = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        return ""
    return text[start.end():end.start()]


def read_def(path, nets_wanted):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"units": units, "die": [value / units for value in die], "cells": {}, "pins": {}, "nets": {}}

    placed = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            continue
        location = placed.search(statement)
        if location:
            x, y, orient = location.groups()
            layout["cells"][unescape(words[1])] = (words[2], int(x) / units, int(y) / units, orient)

    for statement in section(text, "PINS").split(";\n"):
        words = statement.split()
        location = placed.search(statement)
        if len(words) > 1 and location:
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layout["pins"][unescape(words[1])] = (int(location.group(1)) / units, int(location.group(2)) / units,
                                                  direction.group(1) if direction else "")

    nets = section(text, "NETS")
    if nets_wanted == "names":
        layout["nets"] = {unescape(name): None for name in re.findall(r"^\s+- (\S+)", nets, re.M)}
    else:
        for statement in re.split(r";\s*\n", nets):
            head, _, wiring = statement.partition(" + ")
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            layout["nets"][unescape(words[1])] = ([(unescape(inst), pin) for inst, pin in pins], wiring)
    return layout


def routed_length(wiring, units):
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    total = 0
    previous = None
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
        elif token == "RECT":
            index += 6
        elif token == "VIRTUAL":
            virtual = True
        elif token == "(":
            x = tokens[index + 1]
            y = tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and not virtual:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            index = tokens.index(")", index)
        index += 1
    return total / units


def read_patch(folder):
    record = folder / "record.txt"
    edits = folder / "edits.tcl"
    kinds = {}
    for line in open(record):
        words = line.split()
        if len(words) == 2 and words[0] == "leaf_buffer":
            kinds[words[1]] = "leaf"
        elif len(words) == 2 and words[0] == "new_flop":
            kinds[words[1]] = "flop"
    counts = {word.split()[0]: int(word.split()[1]) for word in open(record)
              if len(word.split()) == 2 and word.split()[1].isdigit()}

    block = None
    for line in open(edits):
        if line.startswith("set "):
            block = line.split()[1]
        elif block == "eco_cells" and line.startswith("  {{"):
            name = re.match(r"\s*\{\{(.*?)\}", line).group(1)
            if name in kinds:
                continue
            if re.search(r"_tap_buffer_\d+$", name):
                kinds[name] = "tap"
            elif re.search(r"_cell_\d+$", name):
                kinds[name] = "cone"
            else:
                kinds[name] = "flop"
    return kinds, counts


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def cell_box(masters, cell):
    master, x, y, orient = cell
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF with the ECO")
    parser.add_argument("--patch", required=True, help="folder of the ECO's record.txt and edits.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="Cells added by the ECO over the placement it started from")
    arguments = parser.parse_args()
    started = time.time()

    patch = pathlib.Path(arguments.patch)
    for path in [arguments.before, arguments.after, patch / "record.txt", patch / "edits.tcl", *arguments.lef]:
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")

    masters = read_lefs(arguments.lef)
    kinds, counts = read_patch(patch)
    before = read_def(arguments.before, "names")
    after = read_def(arguments.after, "wiring")

    def physical(master):
        kind = masters.get(master, {}).get("class", "")
        return kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP")

    unknown = {cell[0] for cell in list(before["cells"].values()) + list(after["cells"].values())
               if cell[0] not in masters}
    if unknown:
        fail(f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")

    # Added cells and their class
    added = {}
    for name, cell in after["cells"].items():
        if name not in before["cells"] and not physical(cell[0]):
            added[name] = kinds.get(name, "repair")
    if not added:
        fail(f"no cell of {arguments.after} is new against {arguments.before}")
    missing = sorted(name for name in kinds if name not in after["cells"])
    removed = [name for name, cell in before["cells"].items()
               if name not in after["cells"] and not physical(cell[0])]
    per_class = {key: sorted(name for name, kind in added.items() if kind == key) for key, *_ in CLASSES}

    # Nets with an added cell on them
    units = after["units"]

    new_nets = []
    old_nets = []
    lines = []
    for name, (pins, wiring) in after["nets"].items():
        if not any(instance in added for instance, _ in pins):
            continue
        points = []
        driver = None
        for instance, pin in pins:
            if instance == "PIN":
                x, y, direction = after["pins"].get(pin, (None, None, ""))
                if x is None:
                    continue
                point = db.DPoint(x, y)
                if direction == "INPUT" and driver is None:
                    driver = point
            else:
                point = cell_box(masters, after["cells"][instance]).center()
                if pin in masters[after["cells"][instance][0]]["outputs"]:
                    driver = point
            points.append((instance, point))
        if not points:
            continue
        if driver is None:
            driver = points[0][1]
        if name in before["nets"]:
            far = [abs(point.x - driver.x) + abs(point.y - driver.y) for instance, point in points if instance in added]
            old_nets.append((max(far), name))
            lines.append((max(far), [db.DEdge(driver, point) for instance, point in points if instance in added]))
            continue
        xs = [point.x for _, point in points]
        ys = [point.y for _, point in points]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        driver_name = next((instance for instance, pin in pins if instance != "PIN"
                            and pin in masters[after["cells"][instance][0]]["outputs"]), "-")
        new_nets.append((half_perimeter, routed_length(wiring, units), name, len(pins), driver_name))
        lines.append((half_perimeter, [db.DEdge(driver, point) for _, point in points if point != driver]))

    # Layout of the picture
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die = db.DBox(*before["die"])
    layer = {}
    for key in DRAWING_ORDER:
        layer[key] = layout.layer(len(layer) + 1, 0)

    for name, cell in before["cells"].items():
        kind = masters[cell[0]]["class"]
        if physical(cell[0]):
            continue
        if kind.startswith("BLOCK"):
            top.shapes(layer["macro"]).insert(cell_box(masters, cell))
        else:
            top.shapes(layer["old"]).insert(cell_box(masters, cell))
    top.shapes(layer["die"]).insert(die)
    for length, edges in lines:
        for edge in edges:
            top.shapes(layer["long" if length > LONG_NET_UM else "nets"]).insert(edge)

    marker = {"cone": 0.9, "tap": 0.75, "repair": 1.0, "flop": 2.6, "leaf": 3.4}
    for name, kind in added.items():
        centre = cell_box(masters, after["cells"][name]).center()
        half = marker[kind] / 2
        if kind == "leaf":
            shape = db.DPolygon([centre + db.DVector(-half, 0), centre + db.DVector(0, half),
                                 centre + db.DVector(half, 0), centre + db.DVector(0, -half)])
        else:
            shape = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layer[kind]).insert(shape)

    # Legend below the die
    scale = (die.width() + 6.0) / arguments.width
    row = 16 * scale
    entries = [("old", "1.0 standard cells"), ("macro", "SRAM macros"), ("nets", "added nets, driver to pins"),
               ("long", f"added nets over {LONG_NET_UM:.0f} um")]
    entries += [(key, f"{label} ({len(per_class[key]):,})") for key, label, *_ in CLASSES]
    columns = 3
    column_width = die.width() / columns
    for index, (key, label) in enumerate(entries):
        x = die.left + (index % columns) * column_width
        y = die.bottom - (index // columns + 1) * row
        if key in ("nets", "long"):
            swatch = db.DBox(x, y - scale, x + 10 * scale, y + scale)
        else:
            swatch = db.DBox(x, y - 4 * scale, x + 10 * scale, y + 4 * scale)
        top.shapes(layer[key]).insert(swatch)
        text = db.DText("  " + label, db.DTrans(db.DVector(swatch.right, y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer["legend"]).insert(text)
    legend_bottom = die.bottom - ((len(entries) + columns - 1) // columns + 0.7) * row
    title = db.DText(arguments.title, db.DTrans(db.DVector(die.left, die.top + 10 * scale)))
    title.valign = db.VAlign.VAlignCenter
    top.shapes(layer["legend"]).insert(title)
    view_box = db.DBox(die.left - 3 * scale, legend_bottom, die.right + 3 * scale, die.top + 20 * scale)
    height = round(view_box.height() / view_box.width() * arguments.width)

    # Rendering, later layers on top
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"old": (OLD_CELL_COLOUR, OLD_CELL_COLOUR, 0, 0), "macro": (MACRO_HATCH_COLOUR, MACRO_COLOUR, 5, 2),
              "die": (0xffffff, 0x000000, 1, 1), "nets": (NET_COLOUR, NET_COLOUR, 0, 1),
              "long": (LONG_NET_COLOUR, LONG_NET_COLOUR, 0, 1), "legend": (0, 0, 0, 1)}
    for key, _, colour, _ in CLASSES:
        frame = 0x000000 if key in ("flop", "leaf") else colour
        styles[key] = (colour, frame, 0, 1)
    for key in DRAWING_ORDER:
        fill, frame, dither, width = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer[key]).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                        ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "0")]:
        view.set_config(name, value)
    view.max_hier()
    pathlib.Path(arguments.image).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 1, 0, view_box, False)

    # Summary
    half_perimeters = [net[0] for net in new_nets]
    routed = [net[1] for net in new_nets]
    reach = [net[0] for net in old_nets]
    out = []
    out.append(f"Cells added by the ECO: {arguments.after} against {arguments.before}")
    out.append("")
    out.append(f"{'class':<26} {'cells':>6}")
    for key, label, *_ in CLASSES:
        out.append(f"{label:<26} {len(per_class[key]):>6}")
    out.append(f"{'all added':<26} {len(added):>6}")
    out.append(f"{'1.0 cells removed':<26} {len(removed):>6}")
    if "added" in counts:
        out.append(f"The ECO script's record counts {counts['added']} added cells, so "
                   f"{len(added) - counts['added']} came from the steps after it.")
    prefixes = {}
    for name in per_class["repair"]:
        prefix = re.sub(r"\d+$", "", name)
        prefixes[prefix] = prefixes.get(prefix, 0) + 1
    if prefixes:
        out.append("Repair buffers by name: " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items()))
                   + "; of " + ", ".join(sorted({after["cells"][name][0] for name in per_class["repair"]})) + ".")
    if missing:
        out.append(f"Listed by the patch but not in the final DEF: {len(missing)} ({', '.join(missing[:5])})")
    out.append("")
    out.append(f"Added nets: {len(new_nets) + len(old_nets)}, {len(new_nets)} new and {len(old_nets)} of 1.0 "
               "with an added pin")
    out.append(f"{'length (um)':<44} {'p50':>7} {'p90':>7} {'p99':>7} {'max':>7}")
    for label, values in [("new nets, half-perimeter of their pins", half_perimeters),
                          ("new nets, routed wire", routed),
                          ("1.0 nets, driver to farthest added pin", reach)]:
        out.append(f"{label:<44} " + " ".join(f"{percentile(values, fraction):7.1f}"
                                               for fraction in (0.5, 0.9, 0.99, 1.0)))
    out.append(f"New nets over {LONG_NET_UM:.0f} um of half-perimeter: "
               f"{sum(1 for value in half_perimeters if value > LONG_NET_UM)}; "
               f"routed wire of all new nets {sum(routed):,.0f} um")
    out.append("")
    out.append("Longest new nets (um)")
    out.append(f"{'net':<28} {'pins':>5} {'half-per.':>9} {'routed':>8}  driver")
    for half_perimeter, length, name, pin_count, driver_name in sorted(new_nets, key=lambda net: -net[1])[:10]:
        out.append(f"{name:<28} {pin_count:>5} {half_perimeter:>9.1f} {length:>8.1f}  {driver_name}")
    out.append("")
    out.append("1.0 nets with the farthest added pin (um)")
    for distance, name in sorted(old_nets, reverse=True)[:5]:
        out.append(f"{name:<28} {distance:>9.1f}")
    out.append("")
    out.append("Colours: 1.0 standard cells light grey, SRAM macros hatched and outlined in black, "
               + ", ".join(f"{label} {name}" for _, label, _, name in CLASSES)
               + f"; lines run from each added net's driver to its pins, pale blue, or dark grey where the net "
               f"spans over {LONG_NET_UM:.0f} um.")
    out.append(f"Picture {arguments.image}, {arguments.width} x {height} px, in {time.time() - started:.0f} s")
    pathlib.Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.summary).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
