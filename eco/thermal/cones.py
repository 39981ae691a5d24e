#!/usr/bin/env python3
"""Functional patch of the thermal ECO: the fan-in cones that the patched
netlist gives its new and changed registers, mapped onto the 1.0 layout.

A register is changed when the register-by-register equivalence check of
the two synthesized netlists finds its next state different, or when its
input cone reaches a register that only the patched netlist has. The cones
end on nets of the 1.0 final netlist, found by register, port and macro
names; gate and net names of the two syntheses have nothing in common.
"""

import argparse
import pathlib
import sys

sys.setrecursionlimit(100000)
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from netlist import Netlist, plain  # noqa: E402

CONSTANTS = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'b1": "TIEHIx1_ASAP7_75t_R"}
MACRO_PREFIX = "fakeram"
POINT_PINS = {"data": "D", "enable": "ENA"}
TAP_BUFFER = "BUFx2_ASAP7_75t_R"


def kind(netlist, name):
    cell = netlist.cell(name)
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if netlist.sequential(name):
        return "register"
    return "logic"


def input_pins(netlist, name):
    cell, pins = netlist.cells[name]
    outputs = set(output_pins(netlist, name))
    return sorted(pin for pin in pins if pin not in outputs)


def output_pins(netlist, name):
    from netlist import OUTPUT_PINS
    cell, pins = netlist.cells[name]
    return [pin for pin in pins if pin in OUTPUT_PINS]


class Cones:
    """Boundaries and cells of a net's fan-in cone."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.reach = {}

    def boundary(self, net):
        """Name of the register, port or macro pin that drives a net, if any."""
        if net in CONSTANTS:
            return "const " + net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port " + plain(net)
        name, pin = driver
        if name.startswith("assign "):
            return None
        if kind(self.netlist, name) == "logic":
            return None
        if kind(self.netlist, name) == "macro":
            bit = self.netlist.bits(name, pin).index(net)
            return f"macro {plain(name)}/{pin}[{bit}]"
        return f"{kind(self.netlist, name)} {plain(name)}/{pin}"

    def reaches(self, net, registers):
        """Whether a net's cone starts on one of the named registers."""
        if net not in self.reach:
            start = self.boundary(net)
            if start is not None:
                self.reach[net] = start.startswith("register ") and \
                    start.split()[1].rsplit("/", 1)[0] in registers
            else:
                name, _ = self.netlist.driver[net]
                self.reach[net] = any(self.reaches(self.netlist.pin(name, pin), registers)
                                      for pin in input_pins(self.netlist, name))
        return self.reach[net]

    def cells(self, net, found):
        """Logic cells of a net's cone, added to found."""
        stack = [net]
        while stack:
            top = stack.pop()
            if self.boundary(top) is not None:
                continue
            name, pin = self.netlist.driver[top]
            if name in found:
                continue
            found.add(name)
            for input_pin in input_pins(self.netlist, name):
                stack.append(self.netlist.pin(name, input_pin))


def sinks(netlist):
    return {plain(name): name for name in netlist.cells
            if not name.startswith("assign ") and kind(netlist, name) != "logic"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--patched-synth", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the 1.0 final database")
    parser.add_argument("--changed", required=True, help="register inputs that the equivalence check found different")
    parser.add_argument("--tcl", required=True, help="edit list for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    frozen = Netlist(args.frozen_synth)
    patched = Netlist(args.patched_synth)
    layout = Netlist(args.layout)
    patched_cones = Cones(patched)

    # New and removed registers, by name
    frozen_sinks = sinks(frozen)
    patched_sinks = sinks(patched)
    new = sorted(name for name in patched_sinks if name not in frozen_sinks)
    removed = sorted(name for name in frozen_sinks if name not in patched_sinks)
    problems = []
    if removed:
        problems.append(f"{len(removed)} sinks of 1.0 are gone: {' '.join(removed[:10])}")
    for name in new:
        if kind(patched, patched_sinks[name]) != "register":
            problems.append(f"new {kind(patched, patched_sinks[name])} {name}: only new registers are handled")

    # Changed pins: those that the equivalence check found different, and
    # every register input whose cone reaches a new register
    changed = {}
    for line in pathlib.Path(args.changed).read_text().split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        name, point = line.strip().rsplit(":", 1)
        if point not in POINT_PINS or name not in patched_sinks:
            problems.append(f"changed point {line.strip()} is not a register input of the patched netlist")
            continue
        changed.setdefault(name, set()).add(POINT_PINS[point])
    for name, instance in patched_sinks.items():
        if name in new:
            continue
        for pin in input_pins(patched, instance):
            if pin == "CLK":
                continue
            for net in patched.bits(instance, pin):
                if patched_cones.reaches(net, set(new)):
                    changed.setdefault(name, set()).add(pin)
    changed = {name: sorted(pins) for name, pins in sorted(changed.items())}
    for name, pins in changed.items():
        if kind(patched, patched_sinks[name]) == "macro":
            problems.append(f"macro {name} has changed inputs {pins}")
        if plain(name) not in layout.names:
            problems.append(f"{name} is not in the layout")

    # Cones to copy: the D input of every new register, and each changed pin
    copied = set()
    roots = []
    for name in new:
        roots.append((name, "D", patched.pin(patched_sinks[name], "D")))
    for name, pins in changed.items():
        for pin in pins:
            roots.append((name, pin, patched.pin(patched_sinks[name], pin)))
    for _, _, net in roots:
        patched_cones.cells(net, copied)

    # Nets of the patch: boundaries map to the layout's nets, the rest are new
    net_map = {}
    new_nets = []
    tie_cells = {}

    def layout_net(net):
        if net in net_map:
            return net_map[net]
        start = patched_cones.boundary(net)
        if start is None or start.startswith("register") and plain(start.split()[1].split("/")[0]) in new:
            mapped = f"thermal_eco_net_{len(new_nets)}"
            new_nets.append(mapped)
        elif start.startswith("const"):
            mapped = f"thermal_eco_net_{len(new_nets)}"
            new_nets.append(mapped)
            tie_cells[mapped] = CONSTANTS[net]
        elif start.startswith("port"):
            mapped = plain(net)
            if plain(net) not in layout.ports:
                problems.append(f"port {net} is not in the layout")
        else:
            where, pin = start.split()[1].rsplit("/", 1)
            instance = layout.instance(where)
            if instance is None:
                problems.append(f"{start} has no instance in the layout")
                mapped = "?"
            elif start.startswith("macro"):
                base, bit = pin[:-1].split("[")
                mapped = plain(layout.bits(instance, base)[int(bit)])
            else:
                mapped = plain(layout.pin(instance, pin) or "?")
                if mapped == "?":
                    problems.append(f"{start} drives no net in the layout")
        net_map[net] = mapped
        return mapped

    cells = []
    connections = []

    # Each net of 1.0 that the patch reads gets a buffer of its own beside
    # its driver, so that a frozen path sees one added pin and no wire
    taps = {}

    def tap(net):
        mapped = layout_net(net)
        if mapped.startswith("thermal_eco_net_"):
            return mapped
        if mapped not in taps:
            taps[mapped] = f"thermal_eco_tap_{len(taps)}"
            new_nets.append(taps[mapped])
            cells.append((f"thermal_eco_tap_buffer_{len(taps) - 1}", TAP_BUFFER))
            connections.append((f"thermal_eco_tap_buffer_{len(taps) - 1}", "A", mapped))
            connections.append((f"thermal_eco_tap_buffer_{len(taps) - 1}", "Y", taps[mapped]))
        return taps[mapped]

    for index, name in enumerate(sorted(copied)):
        copy = f"thermal_eco_cell_{index}"
        cells.append((copy, patched.cell(name)))
        for pin, net in sorted(patched.cells[name][1].items()):
            connections.append((copy, pin, tap(net)))
    flops = []
    for name in new:
        instance = patched_sinks[name]
        cells.append((name, patched.cell(instance)))
        connections.append((name, "D", tap(patched.pin(instance, "D"))))
        connections.append((name, "QN", layout_net(patched.pin(instance, "QN"))))
        clock = patched_cones.boundary(patched.pin(instance, "CLK"))
        flops.append((name, clock.split()[0], clock.split()[1].split("/")[0]))
    for net, master in tie_cells.items():
        copy = f"thermal_eco_cell_{len(cells)}"
        cells.append((copy, master))
        connections.append((copy, "H" if "HI" in master else "L", net))

    # Changed pins of 1.0 registers take the copied cone's net
    reconnect = []
    for name, pins in changed.items():
        for pin in pins:
            reconnect.append((name, pin, layout_net(patched.pin(patched_sinks[name], pin))))

    # Every load of a new register must be inside the copied cones
    copied_inputs = {net for name in copied for net in patched.cells[name][1].values()}
    for name in new:
        net = patched.pin(patched_sinks[name], "QN")
        for load, pin in patched.loads.get(net, []):
            if load not in copied and plain(load) not in new and plain(load) not in changed:
                problems.append(f"new register {name} drives {plain(load)}/{pin} outside the patch")

    estimate = len(copied) + len(new) + len(tie_cells)
    lines = [
        "# Thermal ECO patch, written by eco/thermal/cones.py",
        f"new registers {len(new)}",
        f"changed sinks {len(changed)}",
        f"cone cells {len(copied)}",
        f"tie cells {len(tie_cells)}",
        f"tap buffers {len(taps)}",
        f"estimate {estimate}",
        f"patched synthesis cells {sum(1 for n in patched.cells if not n.startswith('assign '))}",
        f"frozen synthesis cells {sum(1 for n in frozen.cells if not n.startswith('assign '))}",
    ]
    lines += [f"new {name} clock {source} {where}" for name, source, where in flops]
    lines += [f"changed {name} {' '.join(pins)}" for name, pins in changed.items()]
    lines += [f"problem {problem}" for problem in problems]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")

    def tcl_list(rows):
        return "\n".join("  {" + " ".join("{" + str(field) + "}" for field in row) + "}" for row in rows)

    pathlib.Path(args.tcl).write_text(
        "# Edit list of the thermal ECO, written by eco/thermal/cones.py\n"
        f"set eco_estimate {estimate}\n"
        f"set eco_nets {{\n" + "\n".join(f"  {{{net}}}" for net in new_nets) + "\n}\n"
        f"set eco_cells {{\n{tcl_list(cells)}\n}}\n"
        f"set eco_connections {{\n{tcl_list(connections)}\n}}\n"
        f"set eco_reconnect {{\n{tcl_list(reconnect)}\n}}\n"
        f"set eco_flops {{\n{tcl_list(flops)}\n}}\n")

    print("\n".join(lines[1:6]))
    if problems:
        print("\n".join(f"cones: {problem}" for problem in problems))
        sys.exit(1)


if __name__ == "__main__":
    main()
