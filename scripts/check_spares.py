#!/usr/bin/env python3
"""Spare cell clusters of a final layout, from its DEF and the cells' LEF:
types per cluster, coverage of the core, tie-offs, unloaded outputs, scan,
and the spares that a metal-only ECO uses."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from scan_description import read as read_scan

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
TIES = {"tiehi": "hi", "tielo": "lo"}
LIMIT = 5


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def spare_types(path):
    """Type, master and count of one cluster, in the order of the file."""
    types = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit() or words[0] in types:
            raise Failure(f"{path}:{number}: not a type, master and count")
        types[words[0]] = (words[1], int(words[2]))
    if not set(TIES) <= set(types) or any(types[tie][1] != 1 for tie in TIES):
        raise Failure(f"{path} must give one tiehi and one tielo per cluster")
    if len(types) == len(TIES):
        raise Failure(f"{path} gives no spare type")
    return types


# LEF: sizes and classes of the macros, directions and uses of their pins,
# and the sizes of the sites, in DEF units
def read_macros(path, dbu, macros, sites):
    macro = pin = site = None
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        # Property definitions name macro properties as "MACRO NAME TYPE"
        if key == "MACRO" and len(words) == 2:
            macro, pin = words[1], None
            macros[macro] = {"size": None, "class": None, "pins": {}}
        elif key == "SITE" and macro is None:
            site = words[1]
        elif site is not None:
            if key == "SIZE":
                sites[site] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "END":
                site = None
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            macros[macro]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif key == "CLASS" and pin is None and macros[macro]["class"] is None:
            macros[macro]["class"] = words[1]
        elif key == "PIN":
            pin = words[1]
            macros[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif key in ("DIRECTION", "USE") and pin is not None:
            macros[macro]["pins"][pin][key.lower()] = words[1]
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


def read_lef(paths, dbu):
    macros, sites = {}, {}
    for path in paths:
        try:
            read_macros(path, dbu, macros, sites)
        except (IndexError, ValueError):
            raise Failure(f"{path}: a SIZE statement not understood")
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path} has no units")
    layout = {"dbu": int(units.group(1)), "rows": [], "components": {}, "halos": [], "blockages": [],
              "pins": {}, "nets": {}, "pin_net": {}}

    row = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
    for name, site, x, y, columns, lines, step_x, step_y in row.findall(text):
        layout["rows"].append((name, site, int(x), int(y), int(columns), int(lines),
                               int(step_x or 0), int(step_y or 0)))

    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    halo = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
    for words in section(text, "COMPONENTS", path):
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: component statement not understood: {' '.join(words[:6])}")
        statement = " ".join(words)
        found = placement.search(statement)
        if not found:
            raise Failure(f"{path}: component {words[1]} is not placed")
        layout["components"][words[1]] = (words[2], int(found.group(2)), int(found.group(3)), found.group(4))
        for margins in halo.findall(statement):
            layout["halos"].append((words[1], [int(value) for value in margins]))

    for words in section(text, "PINS", path):
        if words[0] != "-":
            raise Failure(f"{path}: pin statement not understood: {' '.join(words[:6])}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        layout["pins"][words[1]] = direction

    # Hard placement blockages; partial ones only limit the density
    if re.search(r"^\s*BLOCKAGES\s", text, re.M):
        for words in section(text, "BLOCKAGES", path):
            if words[:2] != ["-", "PLACEMENT"] or "PARTIAL" in words or "SOFT" in words:
                continue
            if "POLYGON" in words:
                raise Failure(f"{path}: a placement blockage is a polygon, which the check does not read")
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if "RECT" not in words or len(numbers) % 4:
                raise Failure(f"{path}: placement blockage not understood: {' '.join(words)}")
            for index in range(0, len(numbers), 4):
                x1, y1, x2, y2 = numbers[index:index + 4]
                layout["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # Connections of each net, before its first option
    for words in section(text, "NETS", path):
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: net statement not understood: {' '.join(words[:6])}")
        net = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise Failure(f"{path}: net {net}: connection not understood")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][net] = pins
        for pin in pins:
            layout["pin_net"][pin] = net
    return layout


class Layout:
    def __init__(self, layout, macros, sites):
        self.__dict__.update(layout)
        self.macros = macros
        self.sites = sites
        masters = {master for master, _, _, _ in self.components.values()}
        missing = sorted(master for master in masters if macros.get(master, {}).get("size") is None)
        if missing:
            raise Failure(f"no LEF with the size of {listed(missing)}")

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x1, y1, x2, y2 = self.box(name)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def pins_of(self, name, direction):
        master = self.components[name][0]
        return [pin for pin, entry in self.macros[master]["pins"].items()
                if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND")]

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, "INPUT") in ("INPUT", "INOUT"):
                    found.append(("PIN", pin))
            else:
                entry = self.macros[self.components[instance][0]]["pins"].get(pin)
                if entry is None or entry["direction"] in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
        return found

    def um(self, value):
        return f"{value / self.dbu:.3f}"


def counted(items, what="fault"):
    return f"{len(items)} {what}{'' if len(items) == 1 else 's'}: {listed(items)}"


def listed(items):
    more = f" and {len(items) - LIMIT} more" if len(items) > LIMIT else ""
    return ", ".join(items[:LIMIT]) + more


def pin_name(instance, pin):
    return f"{instance}/{pin}"


# Spares by cluster and type, from their names
def find_spares(layout, types):
    names = sorted(types, key=len, reverse=True)
    spares, strange = {}, []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        kind = index = None
        if match:
            cluster, rest = int(match.group(1)), match.group(2)
            if rest in TIES:
                kind, index = rest, 0
            for candidate in names:
                if candidate not in TIES and rest.startswith(candidate) and rest[len(candidate):].isdigit():
                    kind, index = candidate, int(rest[len(candidate):])
                    break
        if kind is None:
            strange.append(name)
        else:
            spares[name] = (cluster, kind, index)
    return spares, strange


def check_types(layout, types, types_path, spares, strange):
    problems = [f"{name} is no spare type of {types_path}" for name in sorted(strange)]
    clusters = defaultdict(lambda: defaultdict(list))
    for name, (cluster, kind, index) in spares.items():
        clusters[cluster][kind].append((index, name))
        master = layout.components[name][0]
        if master != types[kind][0]:
            problems.append(f"{name} is a {master}, not a {types[kind][0]}")
    if not clusters:
        return False, "no spare cell in the layout", {}
    numbers = sorted(clusters)
    gaps = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
    for cluster in gaps:
        problems.append(f"cluster {cluster} missing (clusters {numbers[0]} to {numbers[-1]})")
    for cluster in numbers:
        for kind, (master, count) in types.items():
            indexes = sorted(index for index, _ in clusters[cluster][kind])
            if indexes != list(range(count)):
                problems.append(f"cluster {cluster} holds {len(indexes)} {kind} of {count}"
                                + (f" (numbers {' '.join(map(str, indexes))})" if indexes else ""))

    by_type = Counter(kind for _, kind, _ in spares.values())
    area = sum((layout.box(name)[2] - layout.box(name)[0]) * (layout.box(name)[3] - layout.box(name)[1])
               for name in spares) / layout.dbu ** 2
    counts = ", ".join(f"{kind} {by_type[kind]}" for kind in types)
    figures = (f"{len(numbers)} clusters, {sum(by_type[kind] for kind in types if kind not in TIES)} spares "
               f"and {by_type['tiehi'] + by_type['tielo']} tie cells ({counts}), {area:.3f} um2")
    if problems:
        return False, f"{counted(problems)}; {figures}", clusters
    per_cluster = ", ".join(f"{kind} {count}" for kind, (_, count) in types.items())
    return True, f"{figures}; every cluster holds {per_cluster}", clusters


# Sites of the rows, without those under hard blockages, macros and halos,
# as centre coordinates row by row
def core_sites(layout):
    keepouts = list(layout.blockages)
    for name, (master, _, _, _) in layout.components.items():
        if layout.macros[master]["class"] in ("BLOCK", "PAD", "RING", "COVER"):
            keepouts.append(layout.box(name))
    for name, (left, bottom, right, top) in layout.halos:
        x1, y1, x2, y2 = layout.box(name)
        keepouts.append((x1 - left, y1 - bottom, x2 + right, y2 + top))

    rows = []
    total = kept = 0
    for name, site, x, y, columns, lines, step_x, step_y in layout.rows:
        if site not in layout.sites:
            raise Failure(f"row {name}: no LEF for site {site}")
        width, height = layout.sites[site]
        for line in range(lines):
            bottom = y + line * step_y
            lefts = x + step_x * numpy.arange(columns)
            free = numpy.ones(columns, dtype=bool)
            for x1, y1, x2, y2 in keepouts:
                if y1 < bottom + height and bottom < y2:
                    free &= ~((lefts < x2) & (lefts + width > x1))
            total += columns
            kept += int(free.sum())
            if free.any():
                rows.append((name, bottom + height / 2, lefts[free] + width / 2))
    return rows, total, kept


def check_coverage(layout, types, spares, used, distance_um):
    rows, total, kept = core_sites(layout)
    if not kept:
        return False, "no placeable site in the rows"
    limit = distance_um * layout.dbu
    faults, worst_all = [], []
    for kind in types:
        if kind in TIES:
            continue
        centres = sorted(layout.centre(name) for name, (_, spare_kind, _) in spares.items()
                         if spare_kind == kind and name not in used)
        if not centres:
            faults.append(f"{kind}: no unused spare")
            continue
        spare_x = numpy.array([x for x, _ in centres])
        spare_y = numpy.array([y for _, y in centres])
        worst, worst_site, beyond = -1.0, None, 0
        for name, row_y, site_x in rows:
            # Nearest spare in Manhattan distance: from the west, the least
            # |dy| - sx of the spares at or west of the site, plus its x;
            # from the east, the least |dy| + sx, minus its x
            offset = numpy.abs(spare_y - row_y)
            west = numpy.minimum.accumulate(offset - spare_x)
            east = numpy.minimum.accumulate((offset + spare_x)[::-1])[::-1]
            index = numpy.searchsorted(spare_x, site_x, side="right")
            from_west = numpy.where(index > 0, west[numpy.maximum(index - 1, 0)] + site_x, numpy.inf)
            from_east = numpy.where(index < len(spare_x), east[numpy.minimum(index, len(spare_x) - 1)] - site_x,
                                    numpy.inf)
            nearest = numpy.minimum(from_west, from_east)
            beyond += int((nearest > limit).sum())
            far = int(nearest.argmax())
            if nearest[far] > worst:
                worst, worst_site = float(nearest[far]), (name, float(site_x[far]), row_y)
        row, x, y = worst_site
        text = f"{kind} {layout.um(worst)} um at ({layout.um(x)}, {layout.um(y)}) in {row}"
        worst_all.append(text)
        if beyond:
            faults.append(f"{beyond} sites beyond {distance_um:g} um of an unused {kind}, worst {text}")
    figures = f"{kept} of {total} row sites placeable"
    if faults:
        return False, f"{listed(faults)}; {figures}"
    return True, (f"every one of {kept} placeable sites ({total} in the rows) lies within {distance_um:g} um "
                  f"of an unused spare of each type; worst {', '.join(worst_all)}")


def tie_of(clusters, cluster):
    return {kind: name for kind in TIES for _, name in clusters.get(cluster, {}).get(kind, [])}


def check_ties(layout, spares, clusters, used):
    faults = []
    tied = inputs = 0
    tie_pins = {}
    for cluster in clusters:
        for kind, name in tie_of(clusters, cluster).items():
            outputs = layout.pins_of(name, "OUTPUT")
            if len(outputs) != 1:
                faults.append(f"{name} has {len(outputs)} outputs")
                continue
            tie_pins[(name, outputs[0])] = (cluster, kind)
            net = layout.pin_net.get((name, outputs[0]))
            if net is None:
                continue
            if net != f"spare_c{cluster}_{TIES[kind]}":
                faults.append(f"{name} drives net {net}, not spare_c{cluster}_{TIES[kind]}")
            others = [pin_name(*driver) for driver in layout.drivers(net) if driver != (name, outputs[0])]
            if others:
                faults.append(f"tie net {net} has other drivers: {listed(others)}")

    for name, (cluster, kind, _) in sorted(spares.items()):
        if kind in TIES or name in used:
            continue
        for pin in layout.pins_of(name, "INPUT"):
            inputs += 1
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{pin_name(name, pin)} is open")
                continue
            drivers = layout.drivers(net)
            ties = [tie_pins.get(driver) for driver in drivers]
            if len(drivers) == 1 and ties[0] is not None and ties[0][0] == cluster:
                tied += 1
            else:
                source = listed([pin_name(*driver) for driver in drivers]) if drivers else "nothing"
                faults.append(f"{pin_name(name, pin)} is on net {net}, driven by {source}")
    figures = f"{tied} of {inputs} inputs of the unused spares tied"
    if faults:
        return False, f"{counted(faults)}; {figures}"
    return True, (f"every one of {inputs} inputs of the unused spares is on a tie net of its own cluster, "
                  f"and {len(tie_pins)} tie cells drive their nets alone")


def check_outputs(layout, spares, used):
    faults = []
    outputs = 0
    for name, (_, kind, _) in sorted(spares.items()):
        if kind in TIES or name in used:
            continue
        for pin in layout.pins_of(name, "OUTPUT"):
            outputs += 1
            net = layout.pin_net.get((name, pin))
            loads = [pin_name(*other) for other in layout.nets.get(net, []) if other != (name, pin)]
            if loads:
                faults.append(f"{pin_name(name, pin)} drives {listed(loads)} on net {net}")
    if faults:
        return False, f"{counted(faults, 'loaded output')}"
    return True, f"none of the {outputs} outputs of the unused spares is loaded"


def check_scan(layout, spares, clusters, used, scan_path):
    faults = []
    unescaped = {name.replace("\\", ""): name for name in layout.components}
    chain_nets = set()
    if not scan_path or not Path(scan_path).is_file():
        raise Failure(f"no scan description {scan_path or ''}".rstrip())
    try:
        description = read_scan(scan_path)
    except (OSError, ValueError) as error:
        raise Failure(f"scan description {scan_path} not read: {error}")
    lockups = [instance for chain in description["chains"].values() for _, instance, _, _ in chain["lockups"]]
    chain_cells = list(description["cells"]) + lockups
    spare_cells = [cell for cell in chain_cells if unescaped.get(cell) in spares]
    faults += [f"the scan description names {cell}" for cell in spare_cells]
    for chain in description["chains"].values():
        chain_nets.add(layout.pin_net.get(("PIN", chain["scan_in"])))
        chain_nets.add(layout.pin_net.get(("PIN", chain["scan_out"])))
    for cell in lockups:
        instance = unescaped.get(cell)
        if instance is not None:
            chain_nets.update(layout.pin_net.get((instance, pin))
                              for pin in layout.macros[layout.components[instance][0]]["pins"])
    named = (f"{scan_path} names {len(spare_cells)} spares among {len(chain_cells)} chain cells "
             f"and lists {len(description.get('spares', []))} spare flops outside them")

    # Nets into the scan inputs of the scan cells. A spare that drives one
    # is a link of a chain; one that only reads it is not, because every
    # scan cell's output also feeds the next scan input.
    for instance, (master, _, _, _) in layout.components.items():
        if "SI" in layout.macros[master]["pins"]:
            chain_nets.add(layout.pin_net.get((instance, "SI")))
    chain_nets.discard(None)
    for name in sorted(spares):
        for pin in layout.pins_of(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net in chain_nets:
                faults.append(f"{pin_name(name, pin)} drives chain net {net}")

    # Clock and data of the unused spare flops tied in their cluster
    flops = 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        master = layout.components[name][0]
        pins = layout.macros[master]["pins"]
        if name in used or "D" not in pins or not any(entry["use"] == "CLOCK" for entry in pins.values()):
            continue
        flops += 1
        ties = tie_of(clusters, cluster).values()
        for pin in [pin for pin, entry in pins.items() if pin == "D" or entry["use"] == "CLOCK"]:
            drivers = layout.drivers(layout.pin_net.get((name, pin)))
            if len(drivers) != 1 or drivers[0][0] not in ties:
                faults.append(f"{pin_name(name, pin)} of spare flop is not tied")
    figures = f"{len(chain_nets)} chain nets, {named}, {flops} unused spare flops"
    if faults:
        return False, f"{counted(faults)}; {figures}"
    return True, (f"no spare drives one of the {len(chain_nets)} chain nets, {named}; {flops} unused spare flops "
                  f"with D and clock tied")


def check_used(layout, spares, clusters, used, used_path):
    if used_path is None:
        return True, "no list of used spares, so every spare is held unused"
    faults = []
    for name in sorted(used):
        if name not in spares:
            faults.append(f"{name} is not a spare of the layout")
            continue
        cluster, kind, _ = spares[name]
        if kind in TIES:
            faults.append(f"{name} is a tie cell")
            continue
        ties = set(tie_of(clusters, cluster).values())
        for pin in layout.pins_of(name, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{pin_name(name, pin)} of a used spare is open")
            elif any(driver[0] in ties for driver in layout.drivers(net)):
                faults.append(f"{pin_name(name, pin)} is still on tie net {net}")
    by_type = Counter(spares[name][1] for name in used if name in spares)
    figures = f"{len(used)} used by {used_path}"
    if by_type:
        figures += " (" + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())) + ")"
    if faults:
        return False, f"{counted(faults)}; {figures}"
    return True, f"{figures}, none tied to its cluster's ties"


def read_used(path):
    if path is None:
        return set()
    names = [line.split("#", 1)[0].strip() for line in read_text(path).splitlines()]
    return {name for name in names if name}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, the macros and the sites")
    parser.add_argument("--types", required=True, help="type, master and count of the cells of one cluster")
    parser.add_argument("--scan", help="scan description; the check fails without it")
    parser.add_argument("--used", help="spares that a metal-only ECO uses, one name a line")
    parser.add_argument("--distance", type=float, default=20.0, help="coverage distance (um)")
    args = parser.parse_args()

    try:
        types = spare_types(args.types)
        used = read_used(args.used)
        layout = read_def(args.def_file)
        macros, sites = read_lef(args.lef, layout["dbu"])
        layout = Layout(layout, macros, sites)
        spares, strange = find_spares(layout, types)
        passed, text, clusters = check_types(layout, types, args.types, spares, strange)
        results = [("types", passed, text),
                   ("coverage", *check_coverage(layout, types, spares, used, args.distance)),
                   ("ties", *check_ties(layout, spares, clusters, used)),
                   ("outputs", *check_outputs(layout, spares, used)),
                   ("scan", *check_scan(layout, spares, clusters, used, args.scan)),
                   ("used", *check_used(layout, spares, clusters, used, args.used))]
    except Failure as error:
        print(f"spare_check: FAIL {error}")
        return 1
    for rule, passed, text in results:
        print(f"spare_check: {'PASS' if passed else 'FAIL'} {rule}: {text}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
