#!/usr/bin/env python3
"""Copy of an RTL folder whose SRAM macros take the free-running clock, for the register proof of the gating."""

import argparse
import re
import shutil
import sys
from pathlib import Path

WRAPPERS = ["pmc_sram_256x32.sv", "pmc_sram_64x28.sv"]
GATE = "u_macro_gate"


def connection(body, port, where):
    found = re.findall(r"\.\s*" + port + r"\s*\(\s*(\w+)\s*\)", body)
    if len(found) != 1:
        sys.exit(f"bypass_macro_gates: {GATE} in {where} has no single plain .{port} connection")
    return found[0]


def bypass(text, where):
    instances = list(re.finditer(r"pmc_clock_gate\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + GATE
                                 + r"\s*\((.*?)\)\s*;", text, re.S))
    if len(instances) != 1:
        sys.exit(f"bypass_macro_gates: {len(instances)} instances of pmc_clock_gate {GATE} in {where}, not one")
    instance = instances[0]
    clock = connection(instance.group(1), "clk", where)
    gated = connection(instance.group(1), "gclk", where)

    # The gated clock must reach the macro and nothing else
    macros = re.findall(r"fakeram7_\w+\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if len(macros) != 1 or connection(macros[0], "clk", where) != gated:
        sys.exit(f"bypass_macro_gates: the clock pin of the one macro in {where} is not on {gated}")
    code = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    uses = len(re.findall(r"\b" + gated + r"\b", code))
    declared = len(re.findall(r"^\s*logic\s+" + gated + r"\s*;", code, re.M))
    if uses != 2 + declared:
        sys.exit(f"bypass_macro_gates: {gated} in {where} has loads other than the macro's clock pin")

    line = f"assign {gated} = {clock};"
    return text[:instance.start()] + line + text[instance.end():], line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()

    changed = {}
    for wrapper in WRAPPERS:
        path = arguments.source / wrapper
        if not path.is_file():
            sys.exit(f"bypass_macro_gates: no {wrapper} in {arguments.source}")
        changed[wrapper] = bypass(path.read_text(), path)

    if arguments.target.exists():
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target)
    for wrapper, (text, line) in changed.items():
        (arguments.target / wrapper).write_text(text)
        print(f"bypass_macro_gates: {GATE} of {wrapper} is now '{line}' in {arguments.target}")


if __name__ == "__main__":
    main()
