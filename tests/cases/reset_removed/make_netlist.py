#!/usr/bin/env python3
"""Copy of a netlist in which the register behind an output port has lost
its reset. Usage: make_netlist.py NETLIST.v OUT.v [PORT]"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import INSTANCE, Netlist, inverting  # noqa: E402

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "bist_done"
netlist = Netlist(source)

# Register behind the port, through its output buffer and inverters
name, pin = netlist.driver[port]
while not netlist.sequential(name):
    name, pin = netlist.driver[netlist.pin(name, "A")]
register = name

# Main reset tree from the synchronizer's output, low while in reset
bypass = next(name for name in netlist.cells if "u_main_reset.u_bypass" in name)
active_low = {netlist.pin(bypass, "Y"): True}
front = list(active_low)
while front:
    net = front.pop()
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cell(name)
        if re.match(r"(BUF|HB|INV|CKINV|assign)", cell):
            output = netlist.pin(name, "Y")
            active_low[output] = active_low[net] != inverting(cell)
            front.append(output)

# Nearest gate in the register's input cone that reads the reset and feeds
# nothing else: that input is tied to its inactive level
front = [netlist.pin(register, "D")]
tie = None
while front and tie is None:
    net = front.pop(0)
    gate, output = netlist.driver[net]
    if netlist.sequential(gate) or len(netlist.loads[net]) != 1:
        continue
    for pin, input_net in netlist.cells[gate][1].items():
        if pin != output and input_net in active_low:
            tie = (gate, pin, "1'b1" if active_low[input_net] else "1'b0")
            break
        if pin != output and input_net in netlist.driver:
            front.append(input_net)
if tie is None:
    sys.exit(f"make_netlist.py: no gate of its own reads the reset of {register.strip()}")
gate, pin, level = tie


def untie(match):
    cell, name, body = match.groups()
    if name != gate:
        return match.group(0)
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({level})", body)
    return f" {cell} {name} ({body});"


open(target, "w").write(INSTANCE.sub(untie, netlist.text))
print(f"make_netlist.py: {register.strip()} behind {port} loses its reset, {gate.strip()}/{pin} tied to {level}")
