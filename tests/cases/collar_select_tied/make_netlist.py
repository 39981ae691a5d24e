#!/usr/bin/env python3
"""Copy of a netlist in which one memory collar's read data select is tied
to the macro's output. Usage: make_netlist.py NETLIST.v OUT.v [COLLAR]"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import INSTANCE, Netlist, plain  # noqa: E402

source, target = sys.argv[1:3]
collar = sys.argv[3] if len(sys.argv) > 3 else "g_weight[5]"
netlist = Netlist(source)

macro = netlist.instance(f"{collar}.u_collar.g_sram.u_sram.u_ram")
if macro is None:
    sys.exit(f"make_netlist.py: no macro in collar {collar}")
read_data = netlist.bits(macro, "rd_out")

# Nets that carry each observation bit, through inverters and buffers
observed = {}
for name in netlist.cells:
    match = re.match(rf"^{re.escape(collar)}\.u_collar\.observe_q\[(\d+)\]\$", plain(name))
    if not match:
        continue
    front = [netlist.pin(name, "QN")]
    while front:
        net = front.pop()
        observed[net] = int(match.group(1))
        for load, pin in netlist.loads.get(net, []):
            if re.match(r"(BUF|HB|INV)", netlist.cell(load)) and pin == "A":
                front.append(netlist.pin(load, "Y"))

# The collar's mux of each bit is an AND-OR cell with the macro's bit in one
# term and the observation bit in another. The macro's term is opened and
# the observation's term closed, so the cell passes the macro's output.
ties = {}
for bit, net in enumerate(read_data):
    muxes = []
    for name, pin in netlist.loads.get(net, []):
        cell, pins = netlist.cells[name]
        others = [other for other, input_net in pins.items() if observed.get(input_net) == bit]
        if re.match(r"AO\d+x", cell) and others:
            muxes.append((name, pin, others[0]))
    if len(muxes) != 1:
        sys.exit(f"make_netlist.py: {len(muxes)} read data muxes for bit {bit} of {collar}")
    name, macro_pin, observe_pin = muxes[0]
    pins = netlist.cells[name][1]
    ties[name] = {pin: "1'b1" for pin in pins if pin[0] == macro_pin[0] and pin != macro_pin}
    ties[name].update({pin: "1'b0" for pin in pins if pin[0] == observe_pin[0] and pins[pin] not in observed})


def tie(match):
    cell, name, body = match.groups()
    if name not in ties:
        return match.group(0)
    for pin, value in ties[name].items():
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", body)
    return f" {cell} {name} ({body});"


open(target, "w").write(INSTANCE.sub(tie, netlist.text))
print(f"make_netlist.py: read data select of {collar} tied to the macro in {len(ties)} cells")
