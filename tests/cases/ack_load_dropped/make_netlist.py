#!/usr/bin/env python3
"""Copy of a netlist in which one idle request register no longer loads its
acknowledge during the power-on reset, but 0 in its place.
Usage: make_netlist.py NETLIST.v OUT.v [REQUEST ACKNOWLEDGE]"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import INSTANCE, Netlist, inverting  # noqa: E402

source, target = sys.argv[1:3]
request, acknowledge = sys.argv[3:5] if len(sys.argv) > 4 else ("idle_pgate_req[3]", "idle_pgate_ack[3]")
netlist = Netlist(source)
if request not in netlist.driver or acknowledge not in netlist.loads:
    sys.exit(f"make_netlist.py: {source} has no port {request} or {acknowledge}")

# Register behind the request port, through its output buffer and inverters
name, pin = netlist.driver[request]
while not netlist.sequential(name):
    name, pin = netlist.driver[netlist.pin(name, "A")]
register = name

# Copies of the acknowledge through input buffers and inverters, True where
# the net is high while the acknowledge is
acknowledge_nets = {acknowledge: True}
front = [acknowledge]
while front:
    net = front.pop()
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cell(name)
        if re.match(r"(BUF|HB|INV|CKINV|assign)", cell):
            output = netlist.pin(name, "Y")
            acknowledge_nets[output] = acknowledge_nets[net] != inverting(cell)
            front.append(output)

# Nearest gate in the register's input cone that reads the acknowledge and
# drives nothing but the next cell on that path: that input is tied to the
# level of a low acknowledge
front = [netlist.pin(register, "D")]
seen = set()
tie = None
while front and tie is None:
    net = front.pop(0)
    if net in seen or net not in netlist.driver:
        continue
    seen.add(net)
    gate, output = netlist.driver[net]
    if netlist.sequential(gate) or gate.startswith("assign "):
        continue
    exclusive = len(netlist.loads.get(net, [])) == 1
    for pin, input_net in netlist.cells[gate][1].items():
        if pin == output:
            continue
        if input_net in acknowledge_nets and exclusive:
            tie = (gate, pin, "1'b0" if acknowledge_nets[input_net] else "1'b1")
            break
        front.append(input_net)
if tie is None:
    sys.exit(f"make_netlist.py: no gate of its own reads {acknowledge} into {register.strip()}")
gate, pin, level = tie


def untie(match):
    cell, name, body = match.groups()
    if name == gate:
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({level})", body)
        return f" {cell} {name} ({body});"
    return match.group(0)


open(target, "w").write(INSTANCE.sub(untie, netlist.text))
print(f"make_netlist.py: {register.strip()} behind {request} loads 0 for {acknowledge}, "
      f"{gate.strip()}/{pin} tied to {level}")
