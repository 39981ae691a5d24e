"""Flat gate netlist as the layout tool writes it: instances, pins and nets."""

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(self.text):
            if cell in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # An assign is a buffer without a cell
        for target, source in ASSIGN.findall(self.text):
            self.loads.setdefault(source, []).append(("assign " + target, "A"))
            self.cells["assign " + target] = ("assign", {"A": source, "Y": target})
            self.driver[target] = ("assign " + target, "Y")

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def sequential(self, name):
        return re.match(r"(SDF|DFF|ICG|DHL|DLL|fakeram)", self.cell(name)) is not None


def inverting(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def passing(cell):
    """Cells that a scan path or a reset tree may run through."""
    return cell == "assign" or re.match(r"(BUF|HB|INV|CKINV|DLL|DHL)", cell) is not None
