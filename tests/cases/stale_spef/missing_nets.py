#!/usr/bin/env python3
"""Nets of a netlist that a SPEF has no parasitics for, and the session's
unannotated nets held against them."""

import argparse
import re
import sys
from pathlib import Path


def netlist_nets(path):
    nets = set()
    declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
    for high, low, name in declaration.findall(Path(path).read_text()):
        name = name.lstrip("\\")
        if high:
            first, last = sorted((int(high), int(low)))
            nets.update(f"{name}[{bit}]" for bit in range(first, last + 1))
        else:
            nets.add(name)
    return nets


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="hold a session log against a list of nets")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("output", nargs="?")
args = parser.parse_args()

if not args.check:
    missing = sorted(netlist_nets(args.first) - spef_nets(args.second))
    Path(args.output).write_text("".join(f"{net}\n" for net in missing))
    print(f"missing_nets: {len(missing)} net(s) of {args.first} have no parasitics in {args.second}")
    sys.exit(0 if missing else 1)

log, listed = Path(args.first).read_text(), set(Path(args.second).read_text().split())
named = re.findall(r"^unannotated net (\S+) \(driver", log, re.M)
partial = re.findall(r"^partial net (\S+) \(driver", log, re.M)
unknown = [net for net in named if net not in listed]
print(f"missing_nets: the session names {len(named)} unannotated and {len(partial)} partly annotated net(s),"
      f" {len(unknown)} of the first outside the list")
if unknown:
    print("missing_nets: not in the list: " + ", ".join(unknown[:10]))
sys.exit(0 if named and not unknown else 1)
