#!/usr/bin/env python3
"""Share of clock cycles in which each register group changes, and in which
each clock gate is enabled, from a value change dump of a bench run."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_split import unit_of

REGISTER = re.compile(r"^\s*((?:SDF|DFF|DHL|DLL|ASYNC_DFF)\w*)\s+(\\\S+|\w+)\s*\(", re.M)
GATE = re.compile(r"^\s*(ICG\w*)\s+(\\\S+|\w+)\s*\(", re.M)

# Pins of the clock gate wrapper
GATE_CLOCK = "clk"
GATE_ENABLE = "enable"
# The wrapper picks its cell by drive in a generate block of its own
WRAPPER_SCOPE = re.compile(r"\.g_x\d+$")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Register groups of the synthesized netlist: the register's name without
# the cell suffix and the bit indices, with its count of flip-flops
def read_netlist(path):
    text = read_text(path)
    groups = Counter()
    for _, name in REGISTER.findall(text):
        base = re.sub(r"(\[\d+\])+$", "", plain(name).split("$", 1)[0])
        groups[base] += 1
    if not groups:
        raise Failure(f"{path} has no flip-flops")
    gates = sorted(WRAPPER_SCOPE.sub("", plain(name).rsplit(".", 1)[0])
                   for _, name in GATE.findall(text) if "." in plain(name))
    return groups, gates


class Dump:
    """Header of a value change dump: the variables of every scope."""

    def __init__(self, stream, path):
        self.path = path
        self.variables = {}
        self.timescale = "1"
        scopes = []
        tokens = []
        for line in stream:
            tokens.extend(line.split())
            if not tokens or tokens[-1] != "$end":
                continue
            keyword = tokens[0]
            if keyword == "$scope":
                scopes.append(tokens[2])
            elif keyword == "$upscope":
                if not scopes:
                    raise Failure(f"{path}: $upscope outside any scope")
                scopes.pop()
            elif keyword == "$timescale":
                self.timescale = " ".join(tokens[1:-1])
            elif keyword == "$var":
                if len(tokens) < 6:
                    raise Failure(f"{path}: variable not understood: {' '.join(tokens)}")
                self.variables[".".join(scopes + [tokens[4]])] = (tokens[3], int(tokens[2]))
            elif keyword == "$enddefinitions":
                return
            tokens = []
        raise Failure(f"{path} ends inside its header")

    def find(self, path, what):
        if path not in self.variables:
            raise Failure(f"{self.path} has no variable {path} ({what})")
        return self.variables[path]


class Counts:
    """Per clock: rising edges, the cycles in which each register changed,
    the edges at which it changed, and the edges that found each enable
    high. A cycle runs from one rising edge up to the next."""

    def __init__(self, clocks):
        self.edges = Counter()
        self.changed = {clock: Counter() for clock in clocks}
        self.at_edge = {clock: Counter() for clock in clocks}
        self.high = {clock: Counter() for clock in clocks}
        self.end = None


def measure(stream, registers, enables, clocks, path):
    counts = Counts(clocks)
    values = {}
    pending = {clock: set() for clock in clocks}
    interesting = set(registers) | set(enables) | set(clocks.values())

    # One time step: the values before it are those that the rising edges
    # in it sample
    def close(block):
        news = {code for code, value in block.items() if values.get(code) != value}
        for clock, code in clocks.items():
            if code not in news or block[code] != "1":
                continue
            for enable in enables:
                if values.get(enable) == "1":
                    counts.high[clock][enable] += 1
            if counts.edges[clock]:
                counts.changed[clock].update(pending[clock])
            counts.edges[clock] += 1
            pending[clock] = set()
            counts.at_edge[clock].update(news & registers)
        for code in news:
            values[code] = block[code]
            if code in registers:
                for clock in clocks:
                    pending[clock].add(code)

    block = {}
    for number, line in enumerate(stream, 1):
        first = line[:1]
        if first == "#":
            if counts.end is not None:
                close(block)
            block = {}
            try:
                counts.end = int(line[1:])
            except ValueError:
                raise Failure(f"{path}: body line {number}: time not understood")
            continue
        if first in ("0", "1", "x", "X", "z", "Z"):
            code, value = line[1:].strip(), first
        elif first in ("b", "B"):
            word = line.split()
            if len(word) != 2:
                raise Failure(f"{path}: body line {number}: vector change not understood")
            code, value = word[1], word[0][1:].lstrip("0") or "0"
        elif first in ("r", "R", "$") or not line.strip():
            continue
        else:
            raise Failure(f"{path}: body line {number}: line not understood")
        if code in interesting:
            block[code] = value
    if counts.end is None:
        raise Failure(f"{path} has no value changes")
    close(block)
    for clock in clocks:
        if counts.edges[clock]:
            counts.changed[clock].update(pending[clock])
    return counts


def share(part, whole):
    return part / whole if whole else 0.0


def simple_table(header, rows, title, total=None):
    cells = [header] + rows + ([total] if total else [])
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if text and text[0].isdigit() and column else text.ljust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    lines = [title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [rule, line(total)]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that names the registers")
    parser.add_argument("--dump", required=True, help="value change dump of the bench run")
    parser.add_argument("--scope", default="pmc_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], help="clock ports, main first")
    parser.add_argument("--output", required=True, help="tables (reStructuredText)")
    parser.add_argument("--values", help="one line a group and a gate, tab separated")
    args = parser.parse_args()

    try:
        groups, gates = read_netlist(args.netlist)
        try:
            stream = open(args.dump, errors="replace")
        except OSError as error:
            raise Failure(f"cannot read {args.dump}: {error.strerror}")
        with stream:
            dump = Dump(stream, args.dump)
            clocks = {clock: dump.find(f"{args.scope}.{clock}", "clock")[0] for clock in args.clocks}

            codes = defaultdict(list)
            widths = Counter()
            for group in groups:
                code, width = dump.find(f"{args.scope}.{group}", "register")
                codes[code].append(group)
                widths[group] = width
            enables = {}
            gate_clocks = {}
            for gate in gates:
                enables[gate] = dump.find(f"{args.scope}.{gate}.{GATE_ENABLE}", "gate enable")[0]
                clock_code = dump.find(f"{args.scope}.{gate}.{GATE_CLOCK}", "gate clock")[0]
                found = [clock for clock, code in clocks.items() if code == clock_code]
                if not found:
                    raise Failure(f"the clock of gate {gate} is none of {', '.join(args.clocks)}")
                gate_clocks[gate] = found[0]
            counts = measure(stream, set(codes), set(enables.values()), clocks, args.dump)
            timescale = dump.timescale
    except Failure as error:
        print(f"load_share: FAIL {error}")
        return 1

    main_clock = args.clocks[0]
    edges = counts.edges
    missing = [clock for clock in args.clocks if not edges[clock]]
    if missing:
        print(f"load_share: FAIL no rising edge of {', '.join(missing)} in {args.dump}")
        return 1

    # A group's clock is the one at whose edges it changes most often
    results = []
    for code, names in codes.items():
        clock = max(args.clocks, key=lambda name: (counts.at_edge[name][code], name == main_clock))
        for group in names:
            results.append((group, unit_of(group), clock, groups[group], widths[group],
                            counts.changed[clock][code], edges[clock]))
    results.sort(key=lambda row: (-row[3], row[0]))

    rows = []
    for group, unit, clock, bits, width, count, cycles in results:
        rate = share(count, cycles)
        rows.append([unit, group, clock, str(bits), str(count), f"{100 * rate:.2f}", f"{bits * (1 - rate):.1f}"])
    lines = [f"Register groups and clock gates of {args.netlist}, in the run of {args.dump}.",
             "Generated by scripts/load_share.py; do not edit.", "",
             f"Cycles: {', '.join(f'{clock} {edges[clock]}' for clock in args.clocks)}, "
             f"to time {counts.end} x {timescale}. A group changes in a cycle where any of its bits takes "
             f"a new value after the rising edge that starts it. Its share is counted in cycles of its own "
             f"clock, the one at whose edges it changes.", ""]
    lines += simple_table(["Unit", "Group", "Clock", "Bits", "Cycles changed", "Share %", "Held bits"], rows,
                          "Register groups")

    per_unit = defaultdict(lambda: [0, 0.0])
    for group, unit, clock, bits, width, count, cycles in results:
        per_unit[unit][0] += bits
        per_unit[unit][1] += bits * share(count, cycles)
    unit_rows = [[unit, str(bits), f"{100 * share(weighted, bits):.2f}", f"{bits - weighted:.1f}"]
                 for unit, (bits, weighted) in sorted(per_unit.items(), key=lambda item: -item[1][0])]
    total_bits = sum(bits for bits, _ in per_unit.values())
    total_weighted = sum(weighted for _, weighted in per_unit.values())
    lines += simple_table(["Unit", "Flip-flops", "Weighted share %", "Held bits"], unit_rows,
                          "Units, shares weighted by flip-flops",
                          ["Total", str(total_bits), f"{100 * share(total_weighted, total_bits):.2f}",
                           f"{total_bits - total_weighted:.1f}"])

    gate_rows = []
    for gate in gates:
        clock = gate_clocks[gate]
        high = counts.high[clock][enables[gate]]
        gate_rows.append([unit_of(gate), gate, clock, str(high), f"{100 * share(high, edges[clock]):.2f}"])
    if gate_rows:
        lines += simple_table(["Unit", "Gate", "Clock", "Cycles enabled", "Share %"], gate_rows,
                              "Clock gates, enable high at the rising edge")
    else:
        lines += ["The netlist has no clock gates.", ""]

    mismatched = [(group, bits, widths[group]) for group, bits in groups.items() if bits != widths[group]]
    if mismatched:
        lines.append(f"{len(mismatched)} groups have another count of flip-flops than bits in the RTL, where "
                     f"synthesis removed or copied bits: " +
                     ", ".join(f"{group} {bits} of {width}" for group, bits, width in sorted(mismatched)) + ".")
        lines.append("")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    if args.values:
        table = ["kind\tunit\tname\tclock\tbits\tcycles_changed\tcycles"]
        table += [f"group\t{unit}\t{group}\t{clock}\t{bits}\t{count}\t{cycles}"
                  for group, unit, clock, bits, width, count, cycles in results]
        table += [f"gate\t{unit}\t{gate}\t{clock}\t1\t{high}\t{edges[clock]}"
                  for unit, gate, clock, high, _ in gate_rows]
        Path(args.values).write_text("\n".join(table) + "\n")
    print(f"load_share: {len(results)} register groups, {total_bits} flip-flops, {len(gate_rows)} clock gates, "
          f"{edges[main_clock]} {main_clock} cycles; weighted change share "
          f"{100 * share(total_weighted, total_bits):.2f} %; tables in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
