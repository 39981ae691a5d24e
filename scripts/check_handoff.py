#!/usr/bin/env python3
"""Pins of the block's abstract and timing views against its netlist's ports."""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def bits(name, msb, lsb):
    step = 1 if msb <= lsb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in (part.strip() for part in names.split(",")):
            for bit in bits(name, int(msb), int(lsb)) if msb else [name]:
                ports[bit] = direction
    return ports


def lef_pins(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = len(re.findall(r"^\s*(RECT|POLYGON)\b", body, re.M))
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return pins


def liberty_pins(path, top):
    text = Path(path).read_text()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell {top} in {path}")
    body = text[cell.end():]
    types = {}
    for name, width, msb, lsb in re.findall(
            r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)\s*;[^}]*?bit_from\s*:\s*(\d+)\s*;'
            r'[^}]*?bit_to\s*:\s*(\d+)\s*;', text, re.S):
        types[name] = (int(msb), int(lsb))
    pins = {}
    buses = {}
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', body))
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', body):
        kind, name = match.groups()
        tail = body[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", tail)
        direction = direction.group(1) if direction else ""
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", tail)
            if not bus_type or bus_type.group(1) not in types:
                raise ValueError(f"bus {name} in {path} has no known bus_type")
            buses[name] = (bus_type.group(1), direction)
        else:
            pins[name] = direction

    # A bus without member pins stands for all its bits
    for name, (bus_type, direction) in buses.items():
        if not any(pin.startswith(name + "[") for pin in pins):
            for bit in bits(name, *types[bus_type]):
                pins[bit] = direction
    return pins, supplies


def compare(label, ports, pins):
    failures = []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        failures.append(f"{label} lacks {len(missing)} port(s): {' '.join(missing[:10])}")
    if extra:
        failures.append(f"{label} has {len(extra)} pin(s) that are no port: {' '.join(extra[:10])}")
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    if turned:
        failures.append(f"{label} has {len(turned)} pin(s) of another direction: {' '.join(turned[:10])}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", default="pmc")
    args = parser.parse_args()

    failures = []
    try:
        ports = netlist_ports(args.netlist, args.top)
        lef = lef_pins(args.lef, args.top)
        libraries = {path: liberty_pins(path, args.top) for path in args.liberty}
    except (OSError, ValueError) as error:
        print(f"check_handoff: FAIL {error}")
        return 1
    if not ports:
        failures.append(f"the netlist {args.netlist} gives {args.top} no ports")
    if not libraries:
        failures.append("no Liberty view given")

    signal_pins = {name: pin[0] for name, pin in lef.items() if pin[1] not in ("POWER", "GROUND")}
    failures += compare("LEF", ports, signal_pins)
    empty = sorted(name for name, pin in lef.items() if pin[2] == 0)
    if empty:
        failures.append(f"LEF has {len(empty)} pin(s) without a shape: {' '.join(empty[:10])}")
    for supply, use in SUPPLIES.items():
        if lef.get(supply, ("", "", 0))[1] != use:
            failures.append(f"LEF has no {use.lower()} pin {supply}")

    for path, (pins, supplies) in libraries.items():
        label = f"Liberty {Path(path).name}"
        failures += compare(label, ports, pins)
        if supplies != set(SUPPLIES):
            failures.append(f"{label} has supply pins {sorted(supplies)}, not {sorted(SUPPLIES)}")

    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        return 1
    print(f"check_handoff: PASS {len(ports)} ports, LEF {len(signal_pins)} signal pins and "
          f"{len(lef) - len(signal_pins)} supply pins, "
          + ", ".join(f"{Path(path).name} {len(pins)} pins" for path, (pins, _) in libraries.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
