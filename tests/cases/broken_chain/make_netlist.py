#!/usr/bin/env python3
"""Copy of a stitched netlist with chain 2 broken in shift and one flop of
chain 5 left out. Usage: make_netlist.py STITCHED.v OUT.v"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from netlist import INSTANCE, Netlist  # noqa: E402
from scan_description import trace  # noqa: E402

source, target = sys.argv[1:3]
netlist = Netlist(source)

# Chain 2: the 100th flop's scan enable tied low, so it captures in shift
stuck = trace(netlist, 2)[0][99][0]
# Chain 5: the 201st flop takes the output of the 199th, and the 200th
# takes a constant
flops = [name for name, _, _ in trace(netlist, 5)[0]]
skipped = flops[199]
bypass = flops[200]


def rewire(match):
    cell, name, body = match.groups()
    if name == stuck:
        body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
    elif name == skipped:
        body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
    elif name == bypass:
        body = re.sub(r"\.SI\([^()]*\)", f".SI({netlist.pin(flops[198], 'QN')})", body)
    else:
        return match.group(0)
    return f" {cell} {name} ({body});"


open(target, "w").write(INSTANCE.sub(rewire, netlist.text))
print(f"make_netlist.py: scan enable of {stuck.strip()} tied low, {skipped.strip()} left out of chain 5")
