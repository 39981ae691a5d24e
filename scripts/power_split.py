#!/usr/bin/env python3
"""Power of the sign-off instance table by unit and by kind of cell."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_spares import Failure as LefFailure, read_lef

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock tree", "clock gates", "flip-flops", "other", "macros"]

# Cell families of the kit, by the name before the drive strength
FLIP_FLOPS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
COMBINATIONAL = ("A2O1A1", "O2A1O1", "AO", "OA", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "INV", "CKINV",
                 "BUF", "HB", "FA", "HA", "MAJ", "TIEHI", "TIELO")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload)")

SPARE = re.compile(r"^spare_c\d+_")
RESET_SYNCHRONIZER = re.compile(r"^u_\w*reset\w*$")
PHYSICAL_ROW = "fill, taps and spares"
SHARED_CLOCK_ROW = "clock tree, shared"
UNATTRIBUTED_ROW = "unattributed"

# Rows of the attribution table, in this order
RULES = {
    "name": "instance name",
    "fanout": "majority of the units it drives",
    "fanin": "majority of the units that drive it",
    "clock": "clock tree, all sinks in one unit",
    "shared": "clock tree, sinks in several units",
    "physical": "fill, taps and spares",
    "none": "unattributed",
}

# Half of the last digit printed (mW), in watts
ROUNDING_W = 0.5e-6


class Failure(Exception):
    pass


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)} in the header")
    position = [header.index(column) for column in COLUMNS]

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name, cell, *numbers = [fields[index] for index in position]
        try:
            internal, switching, leakage, total = [float(value) for value in numbers]
        except ValueError:
            raise Failure(f"{path}:{number}: a power figure is not a number")
        if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise Failure(f"{path}:{number}: line not understood")
        if name in rows:
            raise Failure(f"{path}:{number}: instance {name} listed twice")
        # The table's figures are single precision
        parts = math.fsum((internal, switching, leakage))
        if abs(parts - total) > 1e-5 * abs(total) + 1e-12:
            raise Failure(f"{path}:{number}: {name}: internal, switching and leakage add up to {parts:.6g} W, "
                          f"the total is {total:.6g} W")
        rows[name] = (cell, total)
    return rows


def plain(name):
    return name.replace("\\", "")


# DEF: the master of every component, the connections of every net and
# whether the net is a clock net
def read_def(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path} has no units")

    def section(name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not found:
            raise Failure(f"{path} has no {name} section")
        return found.group(1).split(";")

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: component statement not understood: {' '.join(words[:6])}")
        components[plain(words[1])] = words[2]

    nets = {}
    for statement in section("NETS"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: net statement not understood: {' '.join(words[:6])}")
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise Failure(f"{path}: net {words[1]}: connection not understood")
            pins.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        options = words[index:]
        clock = any(options[position:position + 3] == ["+", "USE", "CLOCK"] for position in range(len(options)))
        nets[plain(words[1])] = (pins, clock)
    return int(units.group(1)), components, nets


def family(cell):
    found = re.match(r"^([A-Za-z0-9]+?)(x\d|xp\d|_ASAP7)", cell)
    return found.group(1) if found else cell


class Design:
    def __init__(self, rows, components, nets, macros):
        self.rows = rows
        self.masters = components
        missing = sorted(set(rows) - set(components))
        extra = sorted(set(components) - set(rows))
        if missing or extra:
            listed = ", ".join((missing or extra)[:3])
            raise Failure(f"the table and the DEF list different instances ({len(missing)} only in the table, "
                          f"{len(extra)} only in the DEF, e.g. {listed})")
        for name, (cell, _) in rows.items():
            if components[name] != cell:
                raise Failure(f"{name} is a {cell} in the table and a {components[name]} in the DEF")
        unknown = sorted({master for master in components.values() if master not in macros})
        if unknown:
            raise Failure(f"no LEF for {', '.join(unknown[:5])}")

        # Inputs and outputs of every instance
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_nets = set()
        self.sinks = {}
        self.drivers = {}
        for net, (pins, clock) in nets.items():
            if clock:
                self.clock_nets.add(net)
            sinks, drivers = [], []
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise Failure(f"net {net} connects {instance}, which is not a component")
                entry = macros[components[instance]]["pins"].get(pin)
                if entry is None:
                    raise Failure(f"net {net} connects {instance} pin {pin}, which its LEF lacks")
                if entry["direction"] in ("OUTPUT", "INOUT"):
                    drivers.append(instance)
                    self.outputs[instance].append(net)
                else:
                    sinks.append(instance)
                    self.inputs[instance].append(net)
            self.sinks[net] = sinks
            self.drivers[net] = drivers

    def kind(self, name):
        cell = self.rows[name][0]
        group = family(cell)
        if cell.startswith("fakeram"):
            return "macros"
        if group.startswith("ICG"):
            return "clock gates"
        if group.startswith(FLIP_FLOPS):
            return "flip-flops"
        if group.startswith(PHYSICAL):
            return "other"
        if not group.startswith(COMBINATIONAL):
            raise Failure(f"{name}: cell {cell} is of no known kind")
        if CLOCK_NAMES.match(name) or any(net in self.clock_nets for net in self.outputs[name]):
            return "clock tree"
        return "other"


def named_unit(name, cell):
    if family(cell).startswith(PHYSICAL) or SPARE.match(name):
        return PHYSICAL_ROW
    return unit_of(name) if "." in name else None


def unit_of(path):
    top = re.sub(r"\[\d+\]$", "", path.split(".", 1)[0])
    return "reset synchronizers" if RESET_SYNCHRONIZER.match(top) else top


def normalized(votes):
    total = sum(votes.values())
    return Counter({unit: count / total for unit, count in votes.items()}) if total else Counter()


# Units of the anonymous cells, by what they drive or else by what drives
# them, as a share of votes; an anonymous neighbour votes with its own shares
def spread(units, kinds, anonymous, neighbours):
    shares = {}

    def votes_of(name):
        votes = Counter()
        for other in neighbours(name):
            if other in units:
                votes[units[other]] += 1
            elif other in shares:
                votes.update(shares[other])
        return normalized(votes)

    for start in anonymous:
        if start in shares:
            continue
        stack = [(start, False)]
        entered = set()
        while stack:
            name, ready = stack.pop()
            if name in shares:
                continue
            if ready:
                shares[name] = votes_of(name)
                continue
            if name in entered:
                continue
            entered.add(name)
            stack.append((name, True))
            for other in neighbours(name):
                if other not in units and other not in shares and other not in entered and \
                        kinds[other] != "clock tree":
                    stack.append((other, False))
    return shares


def majority(shares):
    best = max(shares.values())
    return sorted(unit for unit, share in shares.items() if share == best)[0]


def attribute(design):
    kinds = {name: design.kind(name) for name in design.rows}
    units, rules = {}, {}
    for name, (cell, _) in design.rows.items():
        unit = named_unit(name, cell)
        if unit is not None:
            units[name] = unit
            rules[name] = "physical" if unit == PHYSICAL_ROW else "name"

    def fanout(name):
        return [sink for net in design.outputs[name] for sink in design.sinks[net]
                if kinds[sink] != "clock tree"]

    def fanin(name):
        return [driver for net in design.inputs[name] for driver in design.drivers[net]
                if kinds[driver] != "clock tree"]

    data = [name for name in design.rows if name not in units and kinds[name] != "clock tree"]
    forward = spread(units, kinds, data, fanout)
    for name in data:
        if forward[name]:
            units[name], rules[name] = majority(forward[name]), "fanout"
    rest = [name for name in data if name not in units]
    backward = spread(units, kinds, rest, fanin)
    for name in rest:
        if backward[name]:
            units[name], rules[name] = majority(backward[name]), "fanin"
        else:
            units[name], rules[name] = UNATTRIBUTED_ROW, "none"

    # Clock tree: the sinks at the end of each branch, counted by unit
    reached = {}

    def clock_sinks(name):
        return [sink for net in design.outputs[name] for sink in design.sinks[net]]

    def sink_units(start):
        stack = [(start, False)]
        entered = set()
        while stack:
            name, ready = stack.pop()
            if name in reached:
                continue
            if not ready:
                if name in entered:
                    continue
                entered.add(name)
                stack.append((name, True))
                stack.extend((sink, False) for sink in clock_sinks(name) if kinds[sink] == "clock tree")
                continue
            found = Counter()
            for sink in clock_sinks(name):
                if kinds[sink] != "clock tree":
                    found[units[sink]] += 1
                else:
                    found.update(reached.get(sink, Counter()))
            reached[name] = found
        return reached[start]

    sinks = {}
    for name in design.rows:
        if kinds[name] != "clock tree" or name in units:
            continue
        sinks[name] = sink_units(name)
        found = set(sinks[name]) - {UNATTRIBUTED_ROW}
        if len(found) == 1:
            units[name], rules[name] = found.pop(), "clock"
        else:
            units[name], rules[name] = SHARED_CLOCK_ROW, "shared"
    return kinds, units, rules, sinks


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def simple_table(header, rows, title):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows[:-1]] + \
        [rule, line(rows[-1]), rule, ""]


def summarize(design, kinds, units, rules, sinks, args):
    power = defaultdict(float)
    by_kind = defaultdict(list)
    by_unit = defaultdict(list)
    by_rule = defaultdict(list)
    cells_of = Counter()
    for name, (_, total) in design.rows.items():
        by_kind[kinds[name]].append(total)
        by_unit[units[name]].append(total)
        by_rule[rules[name]].append(total)
        power[units[name], kinds[name]] += total
        cells_of[kinds[name]] += 1

    table_total = math.fsum(total for _, total in design.rows.values())
    kind_totals = {kind: math.fsum(by_kind[kind]) for kind in KINDS}
    kinds_sum = math.fsum(kind_totals.values())
    units_sum = math.fsum(math.fsum(values) for values in by_unit.values())
    for label, value in (("kinds", kinds_sum), ("units", units_sum)):
        if abs(value - table_total) > ROUNDING_W:
            raise Failure(f"the {label} add up to {milliwatts(value)} mW, "
                          f"the table to {milliwatts(table_total)} mW")
    logic = table_total - kind_totals["macros"]
    if logic <= 0:
        raise Failure("the table holds no power outside the macros")

    def unit_logic(unit):
        return math.fsum(power.get((unit, kind), 0.0) for kind in KINDS if kind != "macros")

    order = sorted(by_unit, key=lambda unit: (unit in (SHARED_CLOCK_ROW, UNATTRIBUTED_ROW, PHYSICAL_ROW),
                                              -unit_logic(unit), unit))
    unit_rows = []
    for unit in order:
        row = [unit] + [milliwatts(power.get((unit, kind), 0.0)) for kind in KINDS[:-1]]
        row += [milliwatts(unit_logic(unit)), milliwatts(power.get((unit, "macros"), 0.0))]
        unit_rows.append(row + [milliwatts(math.fsum(by_unit[unit]))])
    unit_rows.append(["Total"] + [milliwatts(kind_totals[kind]) for kind in KINDS[:-1]] +
                     [milliwatts(logic), milliwatts(kind_totals["macros"]), milliwatts(table_total)])

    kind_rows = [[kind.capitalize(), str(cells_of[kind]), milliwatts(kind_totals[kind]),
                  f"{100 * kind_totals[kind] / logic:.1f}" if kind != "macros" else ""] for kind in KINDS]
    kind_rows.append(["Logic (all but macros)", str(sum(cells_of[kind] for kind in KINDS if kind != "macros")),
                      milliwatts(logic), "100.0"])
    kind_rows.append(["Table total", str(len(design.rows)), milliwatts(table_total), ""])

    rule_rows = [[RULES[rule], str(len(by_rule[rule])), milliwatts(math.fsum(by_rule[rule]))]
                 for rule in RULES if by_rule[rule]]
    rule_rows.append(["Total", str(len(design.rows)), milliwatts(table_total)])

    lines = [f"Power of {args.table} by unit and kind of cell, with the netlist of {args.def_file}.",
             "Generated by scripts/power_split.py; do not edit.", ""]
    lines += simple_table(["Unit"] + [kind.capitalize() for kind in KINDS[:-1]] + ["Logic", "Macros", "Total"],
                          unit_rows, "Power by unit and kind (mW)")
    lines += simple_table(["Kind", "Cells", "mW", "% of logic"], kind_rows, "Power by kind (mW)")
    lines += simple_table(["Unit taken from", "Cells", "mW"], rule_rows, "Attribution of the cells to units")
    lines += shared_clock(design, rules, sinks, order)
    shared = math.fsum(by_rule["shared"])
    unattributed = math.fsum(by_rule["none"])
    lines.append(f"Cells that a hierarchical name does not place take the majority unit of the cells their "
                 f"output drives, following through other unnamed cells, or else that of the cells that "
                 f"drive them. A clock tree cell takes the unit of the sinks at the end of its branches "
                 f"where they all lie in one unit, and the shared row otherwise. "
                 f"{milliwatts(shared)} mW ({100 * shared / logic:.1f} % of the logic power) stays in the "
                 f"shared clock row, and {milliwatts(unattributed)} mW in {len(by_rule['none'])} cells "
                 f"is unattributed.")
    lines.append("")
    lines.append(f"The kinds add up to {milliwatts(kinds_sum)} mW and the units to {milliwatts(units_sum)} mW, "
                 f"the table to {milliwatts(table_total)} mW (within {ROUNDING_W * 1e3:g} mW).")
    if args.report:
        lines += ["", *figures(args.report, table_total, kind_totals, logic)]
    summary = (f"{milliwatts(table_total)} mW, logic {milliwatts(logic)} mW, "
               f"{milliwatts(shared)} mW of shared clock tree, {milliwatts(unattributed)} mW unattributed")
    return lines, summary


# The shared clock tree split by the sinks at the end of each cell's
# branches, as an estimate of what each unit's clock costs
def shared_clock(design, rules, sinks, order):
    share = defaultdict(float)
    for name, rule in rules.items():
        if rule != "shared":
            continue
        found = sinks[name]
        total = sum(found.values())
        if not total:
            share[UNATTRIBUTED_ROW] += design.rows[name][1]
            continue
        for unit, number in found.items():
            share[unit] += design.rows[name][1] * number / total
    if not share:
        return []
    rows = [[unit, milliwatts(share[unit])] for unit in order + [UNATTRIBUTED_ROW] if unit in share]
    rows.append(["Total", milliwatts(math.fsum(share.values()))])
    return simple_table(["Unit", "mW"], rows,
                        "Shared clock tree split by the sinks it reaches (estimate)")


# The sign-off report's figures beside the table's own sums
def figures(path, table_total, kind_totals, logic):
    try:
        found = json.loads(Path(path).read_text())["figures"]
        report = {key: found[key] * 1e-3 for key in ("power_mw", "macro_power_mw", "clock_power_mw",
                                                     "sequential_power_mw", "combinational_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figures ({error})")
    outside = report["power_mw"] - table_total
    report_logic = report["clock_power_mw"] + report["sequential_power_mw"] + report["combinational_power_mw"]
    rows = [["Total", milliwatts(report["power_mw"]), milliwatts(table_total)],
            ["Macros", milliwatts(report["macro_power_mw"]), milliwatts(kind_totals["macros"])],
            ["Logic", milliwatts(report_logic), milliwatts(logic)],
            ["Outside the table", milliwatts(outside), ""]]
    lines = simple_table(["Figure", "Report (mW)", "Table (mW)"], rows, f"Figures of {path}")
    if abs(report_logic - logic) > ROUNDING_W:
        lines.append(f"The report's clock, sequential and combinational power differ from the table's "
                     f"logic power by {milliwatts(report_logic - logic)} mW.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instance power table of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and the macros")
    parser.add_argument("--report", help="sign-off report whose figures are shown beside the table's")
    parser.add_argument("--output", help="file for the tables (reStructuredText)")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        dbu, components, nets = read_def(args.def_file)
        try:
            macros, _ = read_lef(args.lef, dbu)
        except LefFailure as error:
            raise Failure(str(error))
        design = Design(rows, components, nets, macros)
        kinds, units, rules, sinks = attribute(design)
        lines, summary = summarize(design, kinds, units, rules, sinks, args)
    except Failure as error:
        print(f"power_split: FAIL {error}")
        return 1
    text = "\n".join(lines)
    if not args.output:
        print(text)
        return 0
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"power_split: PASS {len(rows)} instances, {summary}; tables in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
