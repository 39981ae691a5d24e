#!/usr/bin/env python3
"""[frozen] table of the thermal ECO's sign-off configuration, from the
ECO script's record of what it swept and added."""

import argparse
import pathlib
import sys

HEADER = """\
# Frozen comparison of release 1.1 against the release 1.0 final layout.
# Written by eco/thermal/frozen_table.py from the ECO script's record; the
# sign-off configuration holds the built copy to this one.
"""

REASON = (
    "Release 1.1 is a functional ECO on the 1.0 final layout. Ports, pins, pin order, outline, "
    "placement and clock tree stay as they were, except: the swept gates, which the copied cones "
    "left without a load and the ECO removed; the new hot-flag and THERM_LIMIT flip-flops, which "
    "join the clock tree on the clock nets that the patched synthesis gives them; the new leaf "
    "buffers, which carry groups of more than two new clock pins so that no frozen leaf takes the "
    "load; and the fillers, which the ECO removes before placing and puts back afterwards, and "
    "which the placement comparison leaves out."
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    swept, buffers, flops = [], [], []
    for line in pathlib.Path(args.record).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "swept_cell":
            swept.append(value)
        elif key == "leaf_buffer":
            buffers.append(value)
        elif key == "new_flop":
            flops.append(value)
    if not flops:
        sys.exit(f"frozen_table: {args.record} names no new flip-flop")
    for name in swept + buffers:
        if any(character in name for character in "[]*?\"\\"):
            sys.exit(f"frozen_table: {name} cannot stand as a name in the table")

    # New flip-flops by their register names, which hold brackets
    registers = sorted({flop.split("[")[0] + "*" for flop in flops})
    names = registers + sorted(buffers) + sorted(swept)
    lines = [HEADER, "[frozen]", f'start = "{args.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             f'reason = "{REASON}"', "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"frozen_table: {len(swept)} swept gates, {len(buffers)} leaf buffers, "
          f"{len(flops)} new flip-flops ({len(registers)} patterns)")


if __name__ == "__main__":
    main()
