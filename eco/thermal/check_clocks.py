#!/usr/bin/env python3
"""Clock source of every register of the ECO's final netlist against the patched synthesis."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from netlist import MACROS, Netlist, inverting, passing, plain  # noqa: E402

NEW_REGISTER = re.compile(r"^new (\S+) clock (port|gate) (\S+)$", re.M)
NEW_COUNT = re.compile(r"^new registers (\d+)$", re.M)


def kind(cell):
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|SDF)", cell):
        return "flop"
    if re.match(r"(DLL|DHL)", cell):
        return "latch"
    if cell in MACROS:
        return "memory"
    return None


def source(netlist, net):
    """Clock gate output or input port behind a net, through buffers and inverters."""
    inverted = False
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            found = f"port {net}"
            break
        if net not in netlist.driver:
            found = f"undriven net {net}"
            break
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if kind(cell) == "gate" and pin == "GCLK":
            found = f"gate {plain(name)}"
            break
        if not passing(cell) or kind(cell) == "latch":
            found = f"{cell} {plain(name)}/{pin}"
            break
        inverted ^= inverting(cell)
        net = netlist.pin(name, "A")
    else:
        found = "no clock net" if not net else f"loop at net {net}"
    return found + (" inverted" if inverted else "")


def registers(netlist):
    """Clock source of every clocked cell by plain instance name, with its kind."""
    found = {}
    for name, (cell, pins) in netlist.cells.items():
        register = kind(cell)
        if register is None:
            continue
        net = pins.get("clk" if register == "memory" else "CLK")
        found[plain(name)] = (register, source(netlist, net))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="patched synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist of the ECO")
    parser.add_argument("--patch", required=True, help="patch summary with the new registers")
    args = parser.parse_args()

    try:
        synth = registers(Netlist(args.synth))
        final = registers(Netlist(args.final))
        patch = open(args.patch).read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"eco_clock_check: FAIL, cannot read {error.filename or error}")
        return 2
    problems = []
    for path, found in ((args.synth, synth), (args.final, final)):
        if not any(register == "flop" for register, _ in found.values()):
            problems.append(f"unreadable {path}: no flip-flops found")

    # Registers of both netlists
    compared = sorted(set(synth) & set(final))
    for name in compared:
        if synth[name][1] != final[name][1]:
            problems.append(f"mismatch {name}: synthesis {synth[name][1]}, layout {final[name][1]}")

    # Registers of one netlist. The lockup latches of scan insertion exist
    # in the layout alone, so they are listed but do not fail the check.
    for name in sorted(set(synth) - set(final)):
        problems.append(f"only in synthesis {synth[name][0]} {name}: {synth[name][1]}")
    latches = 0
    for name in sorted(set(final) - set(synth)):
        register, clock = final[name]
        if register == "latch":
            latches += 1
            print(f"layout latch {name}: {clock}, not compared")
        else:
            problems.append(f"only in layout {register} {name}: {clock}")

    # New registers of the patch, by the clock the patch names
    new = NEW_REGISTER.findall(patch)
    count = NEW_COUNT.search(patch)
    if not new or count is None or int(count.group(1)) != len(new):
        problems.append(f"unreadable {args.patch}: {len(new)} new register lines against the count "
                        f"{count.group(1) if count else 'missing'}")
    for name, clock, where in new:
        if final.get(name, ("", ""))[0] != "flop":
            problems.append(f"new register {name} missing from the layout")
        elif final[name][1] != f"{clock} {where}":
            problems.append(f"new register {name}: patch {clock} {where}, layout {final[name][1]}")

    # Sinks by clock source
    sinks = collections.Counter(clock for _, clock in final.values())
    synth_sinks = collections.Counter(clock for _, clock in synth.values())
    print(f"{'clock source':60} {'synthesis':>9} {'layout':>7}")
    for clock in sorted(set(sinks) | set(synth_sinks)):
        print(f"{clock:60} {synth_sinks[clock]:9} {sinks[clock]:7}")

    for problem in problems:
        print(problem)
    kinds = collections.Counter(final[name][0] for name in compared)
    mismatches = sum(problem.startswith("mismatch") for problem in problems)
    print(f"eco_clock_check: {'FAIL' if problems else 'PASS'}, {len(compared)} registers compared "
          f"({kinds['flop']} flip-flops, {kinds['gate']} clock gates, {kinds['memory']} memories), "
          f"{mismatches} mismatched, {len(set(synth) - set(final))} only in synthesis, "
          f"{len(set(final) - set(synth)) - latches} only in layout, {latches} layout latches not compared, "
          f"{len(new)} new registers checked, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
