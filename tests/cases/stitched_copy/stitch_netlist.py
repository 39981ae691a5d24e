#!/usr/bin/env python3
"""Copy of a netlist with eight scan chains, by instance name, unless it has
them already. Usage: stitch_netlist.py PLACED.v OUT.v"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import INSTANCE, Netlist  # noqa: E402

CHAINS = 8

source, target = sys.argv[1:3]
netlist = Netlist(source)

# A netlist whose chains are stitched already is copied as it is
if any(cell.startswith("SDF") and "SI" in pins for cell, pins in netlist.cells.values()):
    open(target, "w").write(netlist.text)
    print("stitch_netlist.py: the chains are stitched already, netlist copied unchanged")
    sys.exit(0)

# clk flops first, the ring_clk flops at the end of the last chain
flops = sorted(name for name, (cell, pins) in netlist.cells.items() if cell.startswith("SDF"))
ring = [name for name in flops if netlist.pin(name, "CLK") == "ring_clk"]
order = [name for name in flops if name not in set(ring)] + ring
size = -(-len(order) // CHAINS)
chains = [order[index:index + size] for index in range(0, len(order), size)]
if len(chains) != CHAINS:
    sys.exit(f"stitch_netlist.py: {len(order)} flops do not make {CHAINS} chains")

# Each chain ends on a register with a synchronous reset, so that scan_out
# is known after reset in functional mode
for members in chains:
    last = max(index for index, name in enumerate(members) if "$_SDFF" in name)
    members.append(members.pop(last))

wires = []
extra = []
scan_input = {}
for chain, members in enumerate(chains):
    previous = f"scan_in[{chain}]"
    for name in members:
        if name == ring[0]:
            # Lockup latch between the last clk flop and the first ring_clk flop
            extra.append(f" DLLx1_ASAP7_75t_R stand_in_lockup (.CLK(clk), .D({previous}), .Q(stand_in_lockup_q));")
            wires.append("stand_in_lockup_q")
            previous = "stand_in_lockup_q"
        scan_input[name] = previous
        previous = netlist.pin(name, "QN")
        if previous is None:
            previous = f"stand_in_qn_{len(wires)}"
            wires.append(previous)
            scan_input[name] += f"), .QN({previous}"
    extra.append(f" BUFx2_ASAP7_75t_R stand_in_out_{chain} (.A({previous}), .Y(scan_out[{chain}]));")


def stitch(match):
    cell, name, body = match.groups()
    if name in scan_input:
        return f" {cell} {name} (.SE(scan_en), .SI({scan_input[name]}),{body});"
    if cell.startswith("TIELO") and "scan_out[0]" in body:
        return ""
    return match.group(0)


text = INSTANCE.sub(stitch, netlist.text)
text = re.sub(r"^\s*assign scan_out\[\d\] = .*?;\n", "", text, flags=re.M)
lines = "".join(f" wire {wire};\n" for wire in wires) + "\n".join(extra) + "\n"
text = text.replace("endmodule", lines + "endmodule", 1)
open(target, "w").write(text)
print(f"stitch_netlist.py: {len(order)} flops in chains of {', '.join(str(len(c)) for c in chains)}, "
      f"{len(ring)} ring_clk flops behind a lockup latch")
