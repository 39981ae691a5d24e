#!/usr/bin/env python3
"""Copy of the ECO's final netlist with one THERM_LIMIT flop on a free clk leaf.
Usage: move_clock.py FINAL.v OUT.v [BIT]"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "eco", "thermal"))
from check_clocks import kind, source  # noqa: E402
from netlist import INSTANCE, Netlist, plain  # noqa: E402

final, target = sys.argv[1:3]
bit = sys.argv[3] if len(sys.argv) > 3 else "3"
netlist = Netlist(final)
flop = next((name for name in netlist.cells if plain(name).startswith(f"u_registers.therm_trip[{bit}]")), None)
if flop is None:
    sys.exit(f"move_clock.py: no flop u_registers.therm_trip[{bit}] in {final}")

# The netlist has no placement, so the leaf nearest the register file is
# taken as the free clk leaf that clocks the most u_registers flops
leaves = collections.Counter()
for name, (cell, pins) in netlist.cells.items():
    net = pins.get("CLK")
    if kind(cell) == "flop" and net in netlist.driver and source(netlist, net) == "port clk":
        leaves[net] += plain(name).startswith("u_registers.")
leaf = max(sorted(leaves), key=lambda net: leaves[net], default=None)
if leaf is None:
    sys.exit(f"move_clock.py: no leaf of the clk tree in {final}")
old = netlist.pin(flop, "CLK")

# An escaped net name ends in a space
wire = leaf + " " if leaf.startswith("\\") else leaf


def move(match):
    cell, name, body = match.groups()
    if name != flop:
        return match.group(0)
    body = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({wire})", body)
    return f" {cell} {name} ({body});"


text = INSTANCE.sub(move, netlist.text)
if text == netlist.text:
    sys.exit(f"move_clock.py: the clock pin of {plain(flop)} was not rewritten")
open(target, "w").write(text)
print(f"move_clock.py: {plain(flop)} moved from {old} to the clk leaf {leaf}")
