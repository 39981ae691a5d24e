#!/usr/bin/env python3
"""Copy of a netlist whose named register bits load 0 while the register file is in reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import INSTANCE, Netlist, plain  # noqa: E402

# The main reset after its synchronizer, low in reset, drives the register file
RESET_SOURCE = "u_main_reset.u_bypass"
AND_CELL = "AND2x2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--bit", action="append", required=True, help="register bit, as u_registers.settle[6]")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    sources = [name for name in netlist.cells if plain(name) == RESET_SOURCE]
    if len(sources) != 1:
        sys.exit(f"mask_bits: {len(sources)} instances {RESET_SOURCE} in {args.netlist}")
    reset = netlist.pin(sources[0], "Y")

    # The flip-flop of each bit: its instance name is the bit's, with the
    # cell kind that synthesis appends after a $
    flops = {}
    for bit in args.bit:
        found = [name for name in netlist.cells
                 if plain(name) == bit or plain(name).startswith(bit + "$")]
        if len(found) != 1 or netlist.pin(found[0], "D") is None or not netlist.sequential(found[0]):
            sys.exit(f"mask_bits: {bit} matches {len(found)} flip-flops in {args.netlist}: {' '.join(found)}")
        flops[found[0]] = bit

    text = netlist.text
    wires = []
    cells = []
    for number, name in enumerate(sorted(flops)):
        data = netlist.pin(name, "D")
        masked = f"reset_values_mask_{number}"
        match = next(m for m in INSTANCE.finditer(text) if m.group(2) == name)
        body, count = re.subn(r"\.D\(\s*" + re.escape(data) + r"\s*\)", f".D({masked})", match.group(3))
        if count != 1:
            sys.exit(f"mask_bits: pin D of {name} not found once")
        text = text[:match.start(3)] + body + text[match.end(3):]
        wires.append(f"  wire {masked};\n")
        cells.append(f"  {AND_CELL} reset_values_mask_{number}_and (\n"
                     f"    .A({data}),\n    .B({reset}),\n    .Y({masked})\n  );\n")
        print(f"mask_bits: {flops[name]} ({name.strip()}) loads {data} AND {reset}")

    # Nets are declared ahead of every instance, cells go at the end
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if first_wire is None:
        sys.exit(f"mask_bits: no wire declaration in {args.netlist}")
    end = text.rindex("endmodule")
    text = text[:first_wire.start()] + "".join(wires) + text[first_wire.start():end] + "".join(cells) + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
