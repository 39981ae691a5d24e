#!/usr/bin/env python3
"""Port timing of the block's Liberty views against flat timing of its layout."""

import argparse
import math
import re
import sys
from pathlib import Path

# Commands of the hand-off SDC that set up the block's boundary. The rest
# (exceptions, library cell derates, loads on inner nets) live inside the
# block and are read by the flat session alone.
BOUNDARY_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition",
    "set_load", "set_case_analysis", "set_timing_derate",
}
EXCEPTION_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
INNER_OBJECTS = re.compile(r"\[\s*(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins)\b")
REFERENCE_PIN = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^{}]*\}\]")
PORT = re.compile(r"\[get_ports\s+\{([^{}]+)\}\]")
CHECKS = ("max_rise", "max_fall", "min_rise", "min_fall")
KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock-to-output max",
    ("output", "min"): "clock-to-output min",
}


def statements(path):
    """Tcl statements of a written SDC, with continued lines joined."""
    joined = []
    current = ""
    for line in Path(path).read_text().splitlines():
        current += line.rstrip()
        if current.endswith("\\"):
            current = current[:-1] + " "
            continue
        text = current.strip()
        current = ""
        if text and not text.startswith("#"):
            joined.append(text)
    if current.strip():
        joined.append(current.strip())
    return joined


def split_sdc(path):
    boundary, inner = [], []
    for text in statements(path):
        command = text.split()[0]
        if command == "current_design":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            text = REFERENCE_PIN.sub("", text)
            if "-reference_pin" in text:
                raise ValueError(f"reference pin not understood: {text[:200]}")
        if command in BOUNDARY_COMMANDS and not INNER_OBJECTS.search(text):
            boundary.append(text)
        else:
            inner.append(text)
    return boundary, inner


def causes(path):
    """Ports that the view cannot carry, from the hand-off SDC itself."""
    found = {}
    for text in statements(path):
        command = text.split()[0]
        if command == "create_clock":
            reason = "clock port"
        elif command == "set_case_analysis":
            reason = f"held at {text.split()[1]} by case analysis"
        elif command in EXCEPTION_COMMANDS:
            flags = " ".join(word for word in text.split()[1:] if word in ("-hold", "-setup", "-ignore_clock_latency"))
            reason = f"{command} {flags}".strip()
        else:
            continue
        end = text.find(" -to ")
        for match in PORT.finditer(text):
            side = ""
            if command in EXCEPTION_COMMANDS:
                side = " to the port" if 0 <= end < match.start() else " from the port"
            found.setdefault(match.group(1), [])
            if reason + side not in found[match.group(1)]:
                found[match.group(1)].append(reason + side)
    return found


def write_sdc(arguments):
    boundary, inner = split_sdc(arguments.func)
    header = f"# Boundary of the block, from {Path(arguments.func).name} with the port delays against the clock ports\n"
    Path(arguments.boundary).write_text(header + "\n".join(boundary) + "\n")
    header = f"# Inside the block, from {Path(arguments.func).name}\n"
    Path(arguments.inner).write_text(header + "\n".join(inner) + "\n")
    print(f"view_compare: {len(boundary)} boundary and {len(inner)} inner statements")


def write_wrapper(arguments):
    text = Path(arguments.netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(arguments.cell)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"view_compare: no module {arguments.cell} in {arguments.netlist}")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", re.M)
    lines, names = [], []
    for direction, width, items in declaration.findall(module.group(1)):
        for name in (item.strip() for item in items.split(",")):
            lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
            names.append(name)
    if not names:
        sys.exit(f"view_compare: module {arguments.cell} has no ports")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(arguments.output).write_text(
        f"module {arguments.top} ({', '.join(names)});\n" + "\n".join(lines) + "\n\n"
        f"  {arguments.cell} {arguments.instance} (\n{connections}\n  );\nendmodule\n")


def read_report(path, problems):
    """Per-port slacks of one session: {port: (direction, {check: value})}."""
    ports, session, ended = {}, None, False
    line_form = re.compile(r"^port (\S+) (input|output)((?: (?:max|min)_(?:rise|fall) \S+){4})$")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"no report {path}: {error.strerror}")
        return ports, session
    for number, line in enumerate(lines, 1):
        if line.startswith("session "):
            session = line.split()[1:]
            continue
        if line.startswith("missing "):
            problems.append(f"{path}: the view has no pin {line.split()[1]}")
            continue
        count = re.match(r"^end (\d+)$", line)
        if count:
            ended = int(count.group(1)) == len(ports)
            continue
        match = line_form.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line[:120]}")
            continue
        name, direction, rest = match.groups()
        words = rest.split()
        values = {}
        for key, value in zip(words[::2], words[1::2]):
            try:
                values[key] = float(value)
            except ValueError:
                problems.append(f"{path}:{number}: unparsed value {value}")
        if set(values) != set(CHECKS):
            problems.append(f"{path}:{number}: unparsed checks: {line[:120]}")
            continue
        if name in ports:
            problems.append(f"{path}:{number}: port {name} twice")
        ports[name] = (direction, values)
    if not ended:
        problems.append(f"{path}: no end line with the port count, the session stopped early")
    return ports, session


def show(value):
    return "unconstrained" if math.isinf(value) else f"{value:.2f}"


def compare(arguments):
    problems = []
    listed = causes(arguments.func)
    tolerance = arguments.tolerance
    outside = []
    summary = []
    unjudged = {}
    for corner, flat_path, view_path in arguments.pair:
        flat, flat_session = read_report(flat_path, problems)
        view, view_session = read_report(view_path, problems)
        for path, session, kind in ((flat_path, flat_session, "flat"), (view_path, view_session, "view")):
            if not session or session[:2] != [kind, corner]:
                problems.append(f"{path}: not a {kind} session at {corner}")
        for name in sorted(set(flat) - set(view)):
            problems.append(f"{corner}: port {name} missing from the view report")
        for name in sorted(set(view) - set(flat)):
            problems.append(f"{corner}: port {name} missing from the flat report")
        worst = {}
        for name in sorted(set(flat) & set(view)):
            direction, flat_values = flat[name]
            if view[name][0] != direction:
                problems.append(f"{corner}: port {name} is an {direction} flat and an {view[name][0]} in the view")
                continue
            if name in listed:
                group = unjudged.setdefault((corner, "; ".join(listed[name])), {})
                for side, values in (("flat", flat_values), ("view", view[name][1])):
                    for late in ("max", "min"):
                        value = min(values[f"{late}_rise"], values[f"{late}_fall"])
                        group[(side, late)] = min(group.get((side, late), math.inf), value)
                continue
            for check in CHECKS:
                a, b = flat_values[check], view[name][1][check]
                if math.isinf(a) or math.isinf(b):
                    difference = 0.0 if a == b else math.inf
                else:
                    difference = b - a
                kind = KINDS[(direction, check.split("_")[0])]
                entry = (abs(difference), name, check.split("_")[1], a, b, difference)
                if kind not in worst or entry[0] > worst[kind][0]:
                    worst[kind] = entry
                if abs(difference) > tolerance:
                    outside.append((corner, kind, *entry[1:]))
        summary.append((corner, flat_session, view_session, worst))

    print(f"view_compare: tolerance {tolerance:g} ps on slack (view minus flat), rise and fall apart")
    print(f"{'corner':8} {'check':20} {'worst port':22} {'edge':5} {'flat':>13} {'view':>13} {'view-flat':>10}")
    for corner, flat_session, view_session, worst in summary:
        for kind in KINDS.values():
            if kind not in worst:
                problems.append(f"{corner}: no port with a {kind} check")
                continue
            _, name, edge, a, b, difference = worst[kind]
            print(f"{corner:8} {kind:20} {name:22} {edge:5} {show(a):>13} {show(b):>13} {difference:10.2f}")
        if worst:
            _, name, edge, a, b, difference = max(worst.values())
            print(f"{corner:8} worst port {name} {edge}, view-flat {difference:.2f} ps")

    groups = {}
    for name, reasons in listed.items():
        groups.setdefault("; ".join(reasons), []).append(name)
    print("view_compare: ports not judged, with their cause in the hand-off SDC, and their worst late and early slack")
    for reason, names in sorted(groups.items()):
        print(f"  {reason}: {compress(names)}")
        for corner, *_ in summary:
            group = unjudged.get((corner, reason))
            if group:
                print(f"    {corner:8} flat {show(group[('flat', 'max')])} / {show(group[('flat', 'min')])}"
                      f"   view {show(group[('view', 'max')])} / {show(group[('view', 'min')])}")

    outside.sort(key=lambda entry: -abs(entry[-1]))
    for corner, kind, name, edge, a, b, difference in outside[:arguments.show]:
        print(f"view_compare: {corner} {kind} {name} {edge}: flat {show(a)} view {show(b)} "
              f"(view-flat {difference:.2f} ps)")
    for problem in problems[:arguments.show]:
        print(f"view_compare: {problem}")
    if len(problems) > arguments.show:
        print(f"view_compare: and {len(problems) - arguments.show} more problem(s)")
    if outside or problems:
        print(f"view_compare: FAIL {len(outside)} port check(s) outside {tolerance:g} ps, "
              f"{len(problems)} other problem(s)")
        return 1
    print(f"view_compare: PASS every judged port within {tolerance:g} ps at {len(summary)} corner(s)")
    return 0


def compress(names):
    """evt_count[0..255] for whole runs of bus bits."""
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    parts = []
    for base in sorted(buses):
        indices = buses[base]
        if indices is None:
            parts.append(base)
        elif len(indices) > 1 and sorted(indices) == list(range(min(indices), max(indices) + 1)):
            parts.append(f"{base}[{min(indices)}..{max(indices)}]")
        else:
            parts.extend(f"{base}[{index}]" for index in sorted(indices))
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="split the hand-off SDC into boundary and inner parts")
    sdc.add_argument("--func", required=True)
    sdc.add_argument("--boundary", required=True)
    sdc.add_argument("--inner", required=True)

    wrapper = commands.add_parser("wrapper", help="top that wires every port of the cell to its own port")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", default="pmc")
    wrapper.add_argument("--top", default="pmc_view_top")
    wrapper.add_argument("--instance", default="u_pmc")
    wrapper.add_argument("--output", required=True)

    check = commands.add_parser("compare", help="per-port slacks of the flat and the view sessions")
    check.add_argument("--func", required=True, help="hand-off SDC, for the ports that exceptions cover")
    check.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "VIEW"))
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--show", type=int, default=20, help="most failing checks to print")

    arguments = parser.parse_args()
    if arguments.command == "sdc":
        write_sdc(arguments)
    elif arguments.command == "wrapper":
        write_wrapper(arguments)
    else:
        sys.exit(compare(arguments))


if __name__ == "__main__":
    main()
