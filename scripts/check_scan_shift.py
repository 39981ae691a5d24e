#!/usr/bin/env python3
"""Scan shift of a netlist against its scan description.

  check_scan_shift.py prepare DESCRIPTION FOLDER   vectors and cell probes for the simulation
  check_scan_shift.py compare DESCRIPTION FOLDER   the simulated shift against the description
"""

import json
import os
import random
import sys

from netlist import escaped
from scan_description import read

CHAINS = 8
LOADS = 3
SEED = 7


def scan_inputs(description, values, cycles, filler):
    """Scan input bits of one load, cycle by cycle, that leave each cell with
    its value. Positions beyond a chain's length take filler bits."""
    rows = []
    for cycle in range(cycles):
        position = cycles - 1 - cycle
        row = []
        for chain in range(CHAINS):
            cells = description["chains"][chain]["cells"]
            if position < len(cells):
                row.append(values[chain][position] ^ cells[position][1])
            else:
                row.append(filler.getrandbits(1))
        rows.append("".join(str(bit) for bit in reversed(row)))
    return rows


def command_prepare(description_path, folder):
    description = read(description_path)
    chains = description["chains"]
    cycles = max(entry["length"] for entry in chains.values())
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"the description has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    generator = random.Random(SEED)
    loads = [[[generator.getrandbits(1) for _ in chains[chain]["cells"]] for chain in range(CHAINS)]
             for _ in range(LOADS)]

    # Each load unloads the one before it; the last is unloaded with zeros
    with open(os.path.join(folder, "vectors.txt"), "w") as vectors:
        for values in loads:
            vectors.write("\n".join(scan_inputs(description, values, cycles, generator)) + "\nstate\n")
        zeros = [[0] * len(chains[chain]["cells"]) for chain in range(CHAINS)]
        vectors.write("\n".join(scan_inputs(description, zeros, cycles, generator)) + "\n")

    # Stored value of each cell, position 0 leftmost
    with open(os.path.join(folder, "scan_cells.svh"), "w") as probes:
        probes.write("task automatic show_state();\n")
        for chain in range(CHAINS):
            cells = ", ".join(f"dut.{escaped(name)}.QN" for name, _, _ in chains[chain]["cells"])
            probes.write(f'  $display("state {chain} %b", ~{{{cells}}});\n')
        probes.write("endtask\n")

    json.dump({"cycles": cycles, "loads": loads}, open(os.path.join(folder, "plan.json"), "w"))
    print(f"scan_shift: {LOADS} loads of {cycles} cycles for {len(description['cells'])} cells")


def first_difference(expected, seen):
    return next((index for index, (want, got) in enumerate(zip(expected, seen)) if want != got), None)


def command_compare(description_path, folder):
    description = read(description_path)
    plan = json.load(open(os.path.join(folder, "plan.json")))
    chains = description["chains"]
    cycles = plan["cycles"]
    outputs = []
    states = []
    for line in open(os.path.join(folder, "shift.log")):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            outputs.append(fields[2])
        elif len(fields) == 3 and fields[0] == "state":
            if int(fields[1]) == 0:
                states.append({})
            states[-1][int(fields[1])] = fields[2]

    faults = 0
    if sorted(chains) != list(range(CHAINS)):
        print(f"scan_shift: FAIL the description has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        print("scan_shift: 1 faults")
        return 1
    if len(outputs) != (LOADS + 1) * cycles or len(states) != LOADS:
        print(f"scan_shift: FAIL the simulation gave {len(outputs)} of {(LOADS + 1) * cycles} shift cycles"
              f" and {len(states)} of {LOADS} cell states")
        print("scan_shift: 1 faults")
        return 1

    for chain in range(CHAINS):
        cells = chains[chain]["cells"]
        length = len(cells)
        problems = []
        for load, values in enumerate(plan["loads"]):
            expected = "".join(str(bit) for bit in values[chain])
            seen = states[load].get(chain, "")
            position = first_difference(expected, seen)
            if position is not None or len(seen) != length:
                wrong = sum(want != got for want, got in zip(expected, seen))
                position = position if position is not None else min(len(seen), length)
                problems.append(f"load {load + 1}: {wrong} of {length} cells hold a wrong value, first at"
                                f" position {position} ({cells[min(position, length - 1)][0]})")
                break
        for load, values in enumerate(plan["loads"]):
            start = (load + 1) * cycles
            seen = "".join(outputs[start + cycle][CHAINS - 1 - chain] for cycle in range(length))
            expected = "".join(str(values[chain][length - 1 - cycle] ^ cells[length - 1 - cycle][2])
                               for cycle in range(length))
            cycle = first_difference(expected, seen)
            if cycle is not None:
                wrong = sum(want != got for want, got in zip(expected, seen))
                problems.append(f"unload {load + 1}: {wrong} of {length} bits wrong, first from position"
                                f" {length - 1 - cycle} ({cells[length - 1 - cycle][0]})")
                break
        if problems:
            print(f"scan_shift: FAIL chain {chain}: {'; '.join(problems)}")
            faults += 1
        else:
            print(f"scan_shift: PASS chain {chain}: {length} cells, {LOADS} loads and unloads as described"
                  f"{', inverting' if chains[chain]['inverting'] else ''}")

    lengths = [entry["length"] for entry in chains.values()]
    if max(lengths) - min(lengths) > 0.1 * max(lengths):
        print(f"scan_shift: FAIL chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
        faults += 1
    else:
        print(f"scan_shift: PASS {sum(lengths)} scan cells in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    print(f"scan_shift: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("prepare", "compare"):
        sys.exit(__doc__)
    try:
        if sys.argv[1] == "prepare":
            command_prepare(sys.argv[2], sys.argv[3])
        else:
            sys.exit(command_compare(sys.argv[2], sys.argv[3]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
