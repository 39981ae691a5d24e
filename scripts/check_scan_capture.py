#!/usr/bin/env python3
"""Capture through the memory collars of a netlist, by its scan description.

  check_scan_capture.py prepare DESCRIPTION NETLIST FOLDER   patterns, vectors and probes
  check_scan_capture.py compare DESCRIPTION FOLDER           captured values against the collar
"""

import json
import os
import random
import re
import sys

from netlist import MACROS, Netlist, escaped, plain
from scan_description import SEQUENTIAL, read

CHAINS = 8
PATTERNS = 32
SEED = 11
CONE_DEPTH = 16
MACRO_COUNT = 18


def reader(group, index, count):
    """Register that takes a collar's read data at the capture edge, and the
    loaded values that make it take this collar's word, from the owners' RTL.
    The weight lanes load their word on a gated clock, which in_valid opens.
    The telemetry and the limiter read one memory of their group at a time."""
    if group == "g_weight":
        return (f"u_estimator.g_lane[{index}].u_lane.in_weight[{{bit}}]",
                {f"u_estimator.g_lane[{index}].u_lane.in_valid": 1})
    if group == "g_telem":
        return ("u_telemetry.ring_rdata[{bit}]",
                {f"u_telemetry.read_select[{other}]": int(other == index) for other in range(count)})
    if group == "g_table":
        return ("u_limiter.ring_rdata[{bit}]",
                {"u_limiter.ring_busy": 1, "u_limiter.ring_read": 1, "u_limiter.ring_data_due": 1,
                 "u_limiter.ring_table": index})
    return None, {}


def registers(description):
    """Scan cells by register name, the synthesis suffix after '$' removed."""
    found = {}
    for name in description["cells"]:
        found.setdefault(name.split("$")[0], []).append(name)
    return {base: names[0] for base, names in found.items() if len(names) == 1}


def readers_of(netlist, net):
    """Flops whose D input is reached from a net through combinational cells."""
    flops = set()
    front = [net]
    visited = set()
    for _ in range(CONE_DEPTH):
        following = []
        for net in front:
            if net in visited:
                continue
            visited.add(net)
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cell(name)
                if SEQUENTIAL.match(cell) or cell in MACROS:
                    if pin == "D" and cell.startswith("SDF"):
                        flops.add(plain(name))
                    continue
                following += [output for pin, output in netlist.cells[name][1].items()
                              if netlist.driver.get(output) == (name, pin)]
        front = following
    return flops


def macros_of(netlist):
    found = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        if cell not in MACROS:
            continue
        instance = plain(name)
        match = re.match(r"^((g_\w+)\[(\d+)\]\.u_collar)\.", instance)
        if not match:
            raise ValueError(f"macro {instance} is in no collar")
        found.append({"instance": instance, "collar": match.group(1), "name": match.group(1).split(".")[0],
                      "group": match.group(2),
                      "index": int(match.group(3)), "address": len(netlist.bits(name, "addr_in")),
                      "width": len(netlist.bits(name, "wd_in")), "problems": []})
    return found


def command_prepare(description_path, netlist_path, folder):
    description = read(description_path)
    netlist = Netlist(netlist_path)
    chains = description["chains"]
    named = registers(description)
    macros = macros_of(netlist)
    counts = {}
    for macro in macros:
        counts[macro["group"]] = counts.get(macro["group"], 0) + 1

    # Observation flops, the register that reads each one, and its conditions
    for macro in macros:
        macro["observe"] = [named.get(f"{macro['collar']}.observe_q[{bit}]") for bit in range(macro["width"])]
        if None in macro["observe"]:
            bit = macro["observe"].index(None)
            macro["problems"].append(f"observe_q[{bit}] is not a scan cell of the description")
        consumer, conditions = reader(macro["group"], macro["index"], counts[macro["group"]])
        macro["consumer"] = consumer
        macro["readers"] = [named.get(consumer.format(bit=bit)) if consumer else None
                            for bit in range(macro["width"])]
        macro["conditions"] = {named.get(register, register): value for register, value in conditions.items()}
        missing = [register for register in macro["conditions"] if register not in description["cells"]]
        if consumer is None or None in macro["readers"] or missing:
            macro["problems"].append(f"no read-data register {consumer} with its conditions"
                                     f"{' (' + missing[0] + ')' if missing else ''}")
            macro["readers"] = []
            continue
        # The reader must take the observation flop through logic alone
        for bit, (observe, register) in enumerate(zip(macro["observe"], macro["readers"])):
            if observe is None:
                continue
            if netlist.instance(observe) is None:
                macro["problems"].append(f"{observe} is not in the netlist")
                break
            if register not in readers_of(netlist, netlist.pin(netlist.instance(observe), "QN")):
                macro["problems"].append(f"{register} does not read observe_q[{bit}] in the netlist")
                break

    # Macros that share a reader take turns, so that a pattern and the one
    # PATTERNS / 2 later aim at the same macros with inverted words
    sharing = {}
    for macro in macros:
        if macro["readers"]:
            sharing.setdefault(macro["consumer"], []).append(macro)
    generator = random.Random(SEED)
    cycles = max(entry["length"] for entry in chains.values())
    gates = sorted(description["gates"])
    missing = [gate for gate in gates if netlist.instance(gate) is None]
    if missing:
        raise ValueError(f"{len(missing)} clock gates of the description are not in the netlist, first {missing[0]}")
    patterns = []
    loaded = {}
    for pattern in range(PATTERNS):
        values = {name: generator.getrandbits(1) for name in description["cells"]}
        targets = [group[pattern % len(group)]["instance"] for group in sharing.values()]
        for macro in macros:
            for observe in macro["observe"]:
                if observe and pattern >= PATTERNS // 2:
                    values[observe] = 1 - patterns[pattern - PATTERNS // 2]["values"][observe]
            if macro["instance"] in targets:
                values.update(macro["conditions"])
        patterns.append({"values": values, "targets": targets})
        for macro in macros:
            for observe in macro["observe"]:
                if observe:
                    loaded.setdefault(observe, []).append(values[observe])

    # Vectors: each load unloads the capture before it
    with open(os.path.join(folder, "vectors.txt"), "w") as vectors:
        for pattern, entry in enumerate(patterns + [None]):
            for cycle in range(cycles):
                position = cycles - 1 - cycle
                row = []
                for chain in range(CHAINS):
                    cells = chains[chain]["cells"]
                    if entry is None or position >= len(cells):
                        row.append(0)
                    else:
                        name, load, _ = cells[position]
                        row.append(entry["values"][name] ^ load)
                vectors.write("shift " + "".join(str(bit) for bit in reversed(row)) + "\n")
            if entry is not None:
                vectors.write(f"capture {pattern}\n")

    # While the capture edge comes, each macro's read data is driven to the
    # inverse of the word loaded into its observation register. A reader
    # whose select passes the macro in place of the register then takes the
    # inverse of the loaded word on every bit, whatever the memory held.
    with open(os.path.join(folder, "read_force.hex"), "w") as forces:
        for entry in patterns:
            for macro in macros:
                word = sum((1 - entry["values"][observe]) << bit
                           for bit, observe in enumerate(macro["observe"]) if observe)
                forces.write(f"{word:08x}\n")

    with open(os.path.join(folder, "capture_macros.svh"), "w") as probes:
        probes.write(f"localparam int MACROS = {len(macros)};\n\n")
        probes.write("task automatic force_macros();\n")
        for index, macro in enumerate(macros):
            probes.write(f"  force dut.{escaped(macro['instance'])}.rd_out = "
                         f"read_force[pattern * MACROS + {index}][{macro['width'] - 1}:0];\n")
        probes.write("endtask\n\ntask automatic release_macros();\n")
        for macro in macros:
            probes.write(f"  release dut.{escaped(macro['instance'])}.rd_out;\n")
        probes.write("endtask\n\ntask automatic show_macros();\n")
        for index, macro in enumerate(macros):
            pins = ", ".join(f"dut.{escaped(macro['instance'])}.{pin}"
                             for pin in ("ce_in", "we_in", "addr_in", "wd_in"))
            probes.write(f'  $display("macro %0d {index} %b %b %b %b", pattern, {pins});\n')
        # The clock gates' latch inputs just before the capture edge, first
        # gate leftmost: 1 where the gate passes the edge
        if gates:
            latches = ", ".join(f"dut.{escaped(gate)}.ENA | dut.{escaped(gate)}.SE" for gate in gates)
            probes.write(f'  $display("gates %0d %b", pattern, {{{latches}}});\n')
        probes.write("endtask\n")

    plan = {"cycles": cycles, "macros": macros, "targets": [entry["targets"] for entry in patterns],
            "loaded": loaded, "gates": gates,
            "held": {name: [entry["values"][name] for entry in patterns] for name in description["gated"]
                     if name in description["cells"]}}
    json.dump(plan, open(os.path.join(folder, "plan.json"), "w"))
    print(f"scan_capture: {PATTERNS} patterns of {cycles} shift cycles for {len(macros)} macros")


def parse_log(path):
    """Shift outputs after each capture, and the macro pins and the clock
    gates at each capture."""
    unloads = []
    pins = {}
    gates = {}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["gates"] and len(fields) == 3:
            gates[int(fields[1])] = fields[2]
        if fields[:1] == ["shift"] and len(fields) == 2:
            if unloads:
                unloads[-1].append(fields[1])
        elif fields[:1] == ["capture"]:
            unloads.append([])
        elif fields[:1] == ["macro"] and len(fields) == 7:
            _, pattern, index, ce, we, address, data = fields
            pins.setdefault(int(pattern), {})[int(index)] = {"ce": ce, "we": we, "addr": address[::-1],
                                                             "wd": data[::-1]}
    return unloads, pins, gates


def fold(sample, macro):
    """Word the collar's observation register takes from its macro's pins."""
    control = sample["addr"] + sample["we"] + sample["ce"]
    control += "0" * (macro["width"] - len(control))
    return [str(int(data) ^ int(bit)) for data, bit in zip(sample["wd"], control)]


def command_compare(description_path, folder):
    description = read(description_path)
    plan = json.load(open(os.path.join(folder, "plan.json")))
    chains = description["chains"]
    macros = plan["macros"]
    patterns = plan["targets"]
    loaded = plan["loaded"]
    unloads, pins, gates = parse_log(os.path.join(folder, "capture.log"))
    complete = (len(unloads) == len(patterns) and all(len(unload) == plan["cycles"] for unload in unloads)
                and all(len(pins.get(pattern, {})) == len(macros) for pattern in range(len(patterns)))
                and all(len(gates.get(pattern, "")) == len(plan["gates"]) for pattern in range(len(patterns))))
    if not complete:
        print(f"scan_capture: FAIL the simulation gave {len(unloads)} of {len(patterns)} captures"
              " with their unloads, macro pins and clock gates")
        return 1

    def captured(pattern, name):
        chain, position = description["cells"][name]
        cells = chains[chain]["cells"]
        bit = unloads[pattern][len(cells) - 1 - position][CHAINS - 1 - chain]
        return str(int(bit) ^ cells[position][2]) if bit in "01" else bit

    failed = 0
    for index, macro in enumerate(macros):
        problems = list(macro["problems"])

        # Observable: every bit of the captured word is the fold of the pins
        wrong = 0
        first = None
        seen = {}
        for pattern in range(len(patterns)):
            sample = pins[pattern][index]
            for pin in ("ce", "we", "addr", "wd"):
                for bit, value in enumerate(sample[pin]):
                    seen.setdefault((pin, bit), set()).add(value)
            for bit, (expected, observe) in enumerate(zip(fold(sample, macro), macro["observe"])):
                if observe and captured(pattern, observe) != expected:
                    wrong += 1
                    first = first or f"observe_q[{bit}] in pattern {pattern}"
        stuck = [f"{pin}_in[{bit}]" if pin in ("addr", "wd") else f"{pin}_in"
                 for (pin, bit), values in sorted(seen.items()) if values != {"0", "1"}]
        if wrong:
            problems.append(f"{wrong} captured bits differ from the macro inputs, first {first}")
        if stuck:
            problems.append(f"{len(stuck)} macro inputs never took both values, first {stuck[0]}")

        # Controllable: the reader takes the loaded word, not the macro's,
        # which was driven to its inverse
        compared = {}
        wrong = 0
        first = None
        for pattern, targets in enumerate(patterns):
            if macro["instance"] not in targets:
                continue
            for bit, (observe, register) in enumerate(zip(macro["observe"], macro["readers"])):
                if observe is None:
                    continue
                value = str(loaded[observe][pattern])
                compared.setdefault(bit, set()).add(value)
                if captured(pattern, register) != value:
                    wrong += 1
                    first = first or f"{register} in pattern {pattern}"
        if macro["readers"] and wrong:
            problems.append(f"not controllable: {wrong} read bits differ from the loaded word, first {first}")
        elif macro["readers"] and any(compared.get(bit) != {"0", "1"} for bit in range(macro["width"])):
            problems.append("not controllable: a read bit was not compared with both values")

        inputs = macro["address"] + macro["width"] + 2
        if problems:
            print(f"scan_capture: FAIL {macro['name']}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"scan_capture: PASS {macro['name']}: observable {inputs}/{inputs} inputs, controllable"
                  f" {macro['width']} bits through {macro['consumer'].format(bit='*')}")

    if len(macros) != MACRO_COUNT:
        print(f"scan_capture: FAIL the netlist has {len(macros)} macros, not {MACRO_COUNT}")
        failed += 1
    if failed:
        print(f"scan_capture: FAIL {failed} of {len(macros)} macros in {len(patterns)} patterns")
    else:
        print(f"scan_capture: PASS {len(macros)} macros observable and controllable in {len(patterns)} patterns")
    failed += held(description, plan, gates, captured)
    return 1 if failed else 0


def held(description, plan, gates, captured):
    """Cells behind a gate that was closed at the capture edge must keep
    their loaded value. Returns the number of failing gates."""
    failed = 0
    checked = set()
    closed = set()
    gated = 0
    for index, gate in enumerate(plan["gates"]):
        cells = [name for name in description["gates"][gate]["gated"] if name in plan["held"]]
        if not cells:
            continue
        gated += 1
        changed = []
        for pattern, bits in sorted(gates.items()):
            if bits[index] != "0":
                continue
            closed.add(gate)
            checked.update(cells)
            changed += [(pattern, name) for name in cells
                        if captured(pattern, name) != str(plan["held"][name][pattern])]
        if changed:
            pattern, name = changed[0]
            print(f"scan_capture: FAIL gate {gate}: {len(changed)} captures changed a cell behind the closed gate,"
                  f" first {name} in pattern {pattern}")
            failed += 1
    if not gated:
        print("scan_capture: PASS no scan cell is behind a clock gate")
        return 0
    if not closed:
        print(f"scan_capture: FAIL no gate before scan cells was closed in {len(gates)} patterns, so none was checked")
        return failed + 1
    if not failed:
        print(f"scan_capture: PASS {len(checked)} of {len(plan['held'])} gated cells held their loaded value behind"
              f" {len(closed)} of {gated} gates while closed in {len(gates)} patterns")
    return failed


if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in ("prepare", "compare") \
            or len(sys.argv) != (5 if sys.argv[1] == "prepare" else 4):
        sys.exit(__doc__)
    try:
        if sys.argv[1] == "prepare":
            command_prepare(*sys.argv[2:5])
        else:
            sys.exit(command_compare(*sys.argv[2:4]))
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"scan_capture: FAIL {error}")
        sys.exit(1)
