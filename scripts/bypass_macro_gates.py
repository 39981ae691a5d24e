#!/usr/bin/env python3
"""Copy of an RTL folder whose SRAM macros take the free-running clock, or
whose clock gates pass the clock, for the register proof of the gating."""

import argparse
import re
import shutil
import sys
from pathlib import Path

WRAPPERS = ["pmc_sram_256x32.sv", "pmc_sram_64x28.sv"]
GATE = "u_macro_gate"
GATE_MODULE = "pmc_clock_gate"
KEPT_MODULE = "pmc_clock_gate_cell"
PARAMETERS = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"


def uncommented(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def connection(body, port, where):
    found = re.findall(r"\.\s*" + port + r"\s*\(\s*(\w+)\s*\)", body)
    if len(found) != 1:
        sys.exit(f"bypass_macro_gates: {GATE} in {where} has no single plain .{port} connection")
    return found[0]


def bypass(text, where):
    instances = list(re.finditer(GATE_MODULE + r"\s*" + PARAMETERS + GATE + r"\s*\((.*?)\)\s*;", text, re.S))
    if len(instances) != 1:
        sys.exit(f"bypass_macro_gates: {len(instances)} instances of {GATE_MODULE} {GATE} in {where}, not one")
    instance = instances[0]
    clock = connection(instance.group(1), "clk", where)
    gated = connection(instance.group(1), "gclk", where)

    # The gated clock must reach the macro and nothing else
    macros = re.findall(r"fakeram7_\w+\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if len(macros) != 1 or connection(macros[0], "clk", where) != gated:
        sys.exit(f"bypass_macro_gates: the clock pin of the one macro in {where} is not on {gated}")
    code = uncommented(text)
    uses = len(re.findall(r"\b" + gated + r"\b", code))
    declared = len(re.findall(r"^\s*logic\s+" + gated + r"\s*;", code, re.M))
    if uses != 2 + declared:
        sys.exit(f"bypass_macro_gates: {gated} in {where} has loads other than the macro's clock pin")

    line = f"assign {gated} = {clock};"
    return text[:instance.start()] + line + text[instance.end():], line


def transparent(text, where):
    """The wrapper with its own parameters and ports, and a wire from clk to
    gclk for its body"""
    modules = list(re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", uncommented(text), re.S))
    if len(modules) != 1 or modules[0].group(1) != GATE_MODULE:
        sys.exit(f"bypass_macro_gates: {where} does not hold the one module {GATE_MODULE}")
    header = re.match(r".*?\)\s*;", modules[0].group(2), re.S)
    ports = re.findall(r"\b(input|output)\s+(?:logic\s+)?(\w+)", header.group(0)) if header else []
    outputs = [name for direction, name in ports if direction == "output"]
    if ("input", "clk") not in ports or outputs != ["gclk"]:
        sys.exit(f"bypass_macro_gates: the ports of {GATE_MODULE} in {where} are not clk in and gclk alone out")
    line = "assign gclk = clk;"
    return f"module {GATE_MODULE}{header.group(0)}\n\n  {line}\n\nendmodule\n", line


def keep(text, instance, where):
    """The module with one gate instance on a copy of the real wrapper"""
    found = list(re.finditer(r"\b" + GATE_MODULE + r"(\s*" + PARAMETERS + instance + r"\s*\()", text, re.S))
    if len(found) != 1:
        sys.exit(f"bypass_macro_gates: {len(found)} instances of {GATE_MODULE} {instance} in {where}, not one")
    return text[:found[0].start()] + KEPT_MODULE + text[found[0].start(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--all", action="store_true",
                        help=f"make {GATE_MODULE} itself transparent, so that every gate passes the clock")
    parser.add_argument("--keep", action="append", default=[], metavar="MODULE.INSTANCE",
                        help=f"with --all, a gate that stays a library cell, on a copy named {KEPT_MODULE}")
    arguments = parser.parse_args()
    if arguments.keep and not arguments.all:
        parser.error("--keep goes with --all")

    changed = {}
    notes = []
    if arguments.all:
        wrapper = arguments.source / f"{GATE_MODULE}.sv"
        if not wrapper.is_file():
            sys.exit(f"bypass_macro_gates: no {wrapper.name} in {arguments.source}")
        text = wrapper.read_text()
        changed[wrapper.name], line = transparent(text, wrapper)
        notes.append(f"{GATE_MODULE} is now '{line}'")
        if arguments.keep:
            changed[f"{KEPT_MODULE}.sv"] = re.sub(r"\bmodule\s+" + GATE_MODULE + r"\b", f"module {KEPT_MODULE}", text)
        for kept in arguments.keep:
            module, _, instance = kept.partition(".")
            path = arguments.source / f"{module}.sv"
            if not instance or not path.is_file():
                sys.exit(f"bypass_macro_gates: no {module}.sv in {arguments.source} for the gate {kept}")
            changed[path.name] = keep(changed.get(path.name, path.read_text()), instance, path)
            notes.append(f"{kept} stays a library clock gate")
    else:
        for wrapper in WRAPPERS:
            path = arguments.source / wrapper
            if not path.is_file():
                sys.exit(f"bypass_macro_gates: no {wrapper} in {arguments.source}")
            changed[wrapper], line = bypass(path.read_text(), path)
            notes.append(f"{GATE} of {wrapper} is now '{line}'")

    if arguments.target.exists():
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target)
    for name, text in changed.items():
        (arguments.target / name).write_text(text)
    for note in notes:
        print(f"bypass_macro_gates: {note} in {arguments.target}")


if __name__ == "__main__":
    main()
