#!/usr/bin/env python3
"""Scan chains of a netlist against a shift simulation.

  check_scan_shift.py trace NETLIST CHAINS.json   chain lengths from the netlist
  check_scan_shift.py compare CHAINS.json SHIFT.log   the simulated shift against them
"""

import json
import sys

from netlist import Netlist, inverting, passing

CHAINS = 8


def next_stage(netlist, net, chain):
    """Next scan flop, or the chain's scan_out, through buffers, inverters and
    latches. Repair can hang a scan input deep in a buffer tree."""
    front = [(net, 0)]
    for _ in range(32):
        following = []
        for net, inversions in front:
            if net == f"scan_out[{chain}]":
                return "end", None, inversions
            flops = [name for name, pin in netlist.loads.get(net, [])
                     if pin == "SI" and netlist.cell(name).startswith("SDF")]
            if len(flops) > 1:
                return "fork", flops, inversions
            if flops:
                return "flop", flops[0], inversions
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cell(name)
                if passing(cell):
                    output = netlist.pin(name, "Q" if cell.startswith("D") else "Y")
                    if output:
                        following.append((output, inversions + inverting(cell)))
        front = following
    return "open", None, 0


def trace(netlist, chain):
    """Flops from scan_in to scan_out, the chain's inversions, and what ends it."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        kind, flop, passed = next_stage(netlist, net, chain)
        inversions += passed
        if kind == "end":
            return flops, inversions % 2, "scan_out"
        if kind != "flop":
            return flops, inversions % 2, kind
        if flop in seen:
            return flops, inversions % 2, "loop"
        seen.add(flop)
        flops.append(flop)
        inversions += 1
        net = netlist.pin(flop, "QN")
        if net is None:
            return flops, inversions % 2, "open"


def command_trace(netlist_path, chains_path):
    netlist = Netlist(netlist_path)
    scan_flops = [name for name, (cell, pins) in netlist.cells.items() if cell.startswith("SDF")]
    chains = []
    in_chains = set()
    for chain in range(CHAINS):
        flops, parity, end = trace(netlist, chain)
        in_chains.update(flops)
        chains.append({"chain": chain, "length": len(flops), "parity": parity, "end": end})
        print(f"scan_trace: chain {chain}: {len(flops)} flops, ends at {end}")
    longest = max(entry["length"] for entry in chains)
    result = {"netlist": netlist_path, "scan_flops": len(scan_flops), "chains": chains,
              "outside": sorted(name.strip() for name in set(scan_flops) - in_chains),
              "cycles": max(2 * longest, 3 * len(scan_flops) // CHAINS) + 100}
    json.dump(result, open(chains_path, "w"), indent=1)
    print(f"scan_trace: {len(scan_flops)} scan flops, {result['cycles']} shift cycles")


def delay_of(inputs, outputs):
    """Smallest delay and polarity at which the outputs repeat the inputs."""
    cycles = len(inputs)
    for delay in range(1, cycles - 64):
        polarity = inputs[0] ^ outputs[delay]
        if all(inputs[k] ^ outputs[k + delay] == polarity for k in range(cycles - delay)):
            return delay, polarity
    return None, None


def command_compare(chains_path, log_path):
    expected = json.load(open(chains_path))
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    for line in open(log_path):
        if not line.startswith("shift "):
            continue
        _, in_bits, out_bits = line.split()
        # Bit strings are written MSB first
        for chain in range(CHAINS):
            inputs[chain].append(int(in_bits[CHAINS - 1 - chain]))
            outputs[chain].append({"0": 0, "1": 1}.get(out_bits[CHAINS - 1 - chain], 2))
    faults = 0
    if len(inputs[0]) < expected["cycles"]:
        print(f"scan_shift: FAIL the simulation gave {len(inputs[0])} of {expected['cycles']} cycles")
        faults += 1

    for entry in expected["chains"]:
        chain = entry["chain"]
        length = entry["length"]
        delay, polarity = delay_of(inputs[chain], outputs[chain]) if len(inputs[chain]) > 64 else (None, None)
        if entry["end"] != "scan_out":
            print(f"scan_shift: FAIL chain {chain}: the netlist's chain stops after {length} flops ({entry['end']})")
            faults += 1
        elif delay is None:
            print(f"scan_shift: FAIL chain {chain}: the pattern never comes out of scan_out[{chain}]")
            faults += 1
        elif delay != length or polarity != entry["parity"]:
            print(f"scan_shift: FAIL chain {chain}: pattern out after {delay} cycles"
                  f"{', inverted' if polarity else ''}, the chain has {length} flops"
                  f"{', inverting' if entry['parity'] else ''}")
            faults += 1
        else:
            print(f"scan_shift: PASS chain {chain}: {length} flops, pattern out after {delay} cycles"
                  f"{', inverted' if polarity else ''}")

    lengths = [entry["length"] for entry in expected["chains"]]
    outside = expected["outside"]
    if outside or sum(lengths) != expected["scan_flops"]:
        print(f"scan_shift: FAIL the chains hold {sum(lengths)} of {expected['scan_flops']} scan flops,"
              f" {len(outside)} in none{(', first ' + outside[0]) if outside else ''}")
        faults += 1
    elif max(lengths) - min(lengths) > 0.1 * max(lengths):
        print(f"scan_shift: FAIL chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
        faults += 1
    else:
        print(f"scan_shift: PASS all {sum(lengths)} scan flops are in chains, lengths {min(lengths)} to {max(lengths)}")
    print(f"scan_shift: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("trace", "compare"):
        sys.exit(__doc__)
    if sys.argv[1] == "trace":
        command_trace(sys.argv[2], sys.argv[3])
    else:
        sys.exit(command_compare(sys.argv[2], sys.argv[3]))
