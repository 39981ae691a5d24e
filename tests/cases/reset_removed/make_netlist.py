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

# Nearest gate in the register's input cone that reads the reset. One that
# feeds nothing else has that input tied to its inactive level; where every
# such gate is shared, the nearest is copied with the input tied, and the
# copy feeds the one cell on the register's path
def nearest(exclusive):
    front = [(netlist.pin(register, "D"), (register, "D"))]
    seen = set()
    while front:
        net, via = front.pop(0)
        if net in seen:
            continue
        seen.add(net)
        gate, output = netlist.driver[net]
        if netlist.sequential(gate) or (exclusive and len(netlist.loads[net]) != 1):
            continue
        for pin, input_net in netlist.cells[gate][1].items():
            if pin != output and input_net in active_low:
                return gate, pin, "1'b1" if active_low[input_net] else "1'b0", net, via
            if pin != output and input_net in netlist.driver:
                front.append((input_net, (gate, pin)))
    return None


tie = nearest(True)
copied = False
if tie is None:
    tie = nearest(False)
    copied = tie is not None
if tie is None or tie[0].startswith("assign "):
    sys.exit(f"make_netlist.py: no gate reads the reset of {register.strip()}")
gate, pin, level, gate_net, (via_cell, via_pin) = tie
COPY = "reset_removed_copy"
COPY_NET = "reset_removed_net"


def untie(match):
    cell, name, body = match.groups()
    if name == gate and not copied:
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({level})", body)
        return f" {cell} {name} ({body});"
    if name == via_cell and copied:
        body = re.sub(rf"\.{via_pin}\([^()]*\)", f".{via_pin}({COPY_NET})", body)
        return f" {cell} {name} ({body});"
    return match.group(0)


text = INSTANCE.sub(untie, netlist.text)
if copied:
    cell, pins = netlist.cells[gate]
    output = netlist.driver[gate_net][1]
    connections = ", ".join(f".{name}({COPY_NET if name == output else level if name == pin else net})"
                            for name, net in pins.items())
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None or text.count("endmodule") != 1:
        sys.exit(f"make_netlist.py: {source} has no wire declaration or not one module")
    text = text[:first_wire.start()] + f" wire {COPY_NET};\n" + text[first_wire.start():]
    text = text.replace("endmodule", f" {cell} {COPY} ({connections});\nendmodule")
open(target, "w").write(text)
where = f"a copy of {gate.strip()} with {pin} tied to {level} feeds {via_cell.strip()}/{via_pin}" if copied \
    else f"{gate.strip()}/{pin} tied to {level}"
print(f"make_netlist.py: {register.strip()} behind {port} loses its reset, {where}")
