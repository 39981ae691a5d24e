#!/usr/bin/env python3
"""Clock gates of the SRAM macros in a flat netlist, synthesized or laid out."""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, plain

MACRO = re.compile(r"fakeram7_")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")


class Failure(Exception):
    pass


def source(netlist, net):
    """The net behind any buffers, assigns and pairs of inverters that drive
    it. Repair builds the scan_en tree from both, so an inverter is followed
    while another one in the chain restores the polarity."""
    seen = set()
    inverted = False
    last_true = net
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            break
        name, _ = driver
        cell = netlist.cell(name)
        if cell != "assign" and not BUFFER.match(cell) and not INVERTER.match(cell):
            break
        if INVERTER.match(cell):
            inverted = not inverted
        net = netlist.pin(name, "A")
        if net is None:
            raise Failure(f"the buffer {plain(name)} has no input")
        if not inverted:
            last_true = net
    else:
        raise Failure(f"a loop of buffers runs through {net}")
    return last_true


def pin(netlist, name, pin):
    net = netlist.pin(name, pin)
    if not net:
        raise Failure(f"{plain(name)} has nothing on its pin {pin}")
    return net


def check(netlist, macro, clock, scan_enable):
    """The macro's clock gate, or the reason why it fails."""
    clock_net = source(netlist, pin(netlist, macro, "clk"))
    driver = netlist.driver.get(clock_net)
    if driver is None or not CLOCK_GATE.match(netlist.cell(driver[0])):
        if driver:
            what = f"the cell {plain(driver[0])} ({netlist.cell(driver[0])})"
        elif netlist.ports.get(clock_net) == "input":
            what = f"the input {clock_net}"
        else:
            what = f"nothing on {clock_net}"
        raise Failure(f"its clock pin is driven by {what}, not by a clock gate")
    gate = driver[0]

    enable = source(netlist, pin(netlist, gate, "ENA"))
    chip_enable = source(netlist, pin(netlist, macro, "ce_in"))
    if enable != chip_enable:
        raise Failure(f"the enable of its clock gate {plain(gate)} is {enable}, not its chip enable {chip_enable}")

    test_enable = source(netlist, pin(netlist, gate, "SE"))
    if test_enable != scan_enable or netlist.ports.get(scan_enable) != "input":
        raise Failure(f"the test enable of its clock gate {plain(gate)} is {test_enable}, not the input {scan_enable}")

    gate_clock = source(netlist, pin(netlist, gate, "CLK"))
    if gate_clock != clock or netlist.ports.get(clock) != "input":
        raise Failure(f"its clock gate {plain(gate)} takes {gate_clock}, not the input {clock}")
    return gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macros", type=int, default=18, help="number of macros the design has")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except OSError as error:
        print(f"check_macro_gates: FAIL cannot read {arguments.netlist}: {error.strerror}")
        return 1
    macros = sorted(name for name, (cell, _) in netlist.cells.items() if MACRO.match(cell))
    kinds = Counter(netlist.cell(name) for name in macros)
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())) or "none"

    failures = []
    if len(macros) != arguments.macros:
        failures.append(f"the netlist has {len(macros)} macros ({summary}), not {arguments.macros}")
    gates = {}
    for macro in macros:
        try:
            gates[macro] = check(netlist, macro, arguments.clock, arguments.scan_enable)
        except Failure as failure:
            failures.append(f"{plain(macro)}: {failure}")

    for failure in failures:
        print(f"check_macro_gates: {failure}")
    if failures:
        print(f"check_macro_gates: FAIL {arguments.netlist}")
        return 1
    print(f"check_macro_gates: PASS {len(macros)} macros ({summary}) behind {len(set(gates.values()))} clock gates, "
          f"each gate on its macro's chip enable, {arguments.scan_enable} on its test enable and "
          f"{arguments.clock} on its clock, in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
