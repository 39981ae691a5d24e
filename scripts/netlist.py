"""Flat gate netlist as the layout tool writes it: instances, pins and nets."""

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}

# Cell families of the kit by name, and the two macros
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram7_256x32", "fakeram7_64x28"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.names = {}
        for cell, name, body in INSTANCE.findall(self.text):
            if cell in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            self.names[plain(name)] = name
            for pin, net in pins.items():
                for bit in split_bus(net):
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        # An assign is a buffer without a cell
        for target, source in ASSIGN.findall(self.text):
            self.loads.setdefault(source, []).append(("assign " + target, "A"))
            self.cells["assign " + target] = ("assign", {"A": source, "Y": target})
            self.driver[target] = ("assign " + target, "Y")

        # Ports, one entry a bit
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            if high == "":
                self.ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def bits(self, name, pin):
        """Nets on a bus pin, bit 0 first."""
        return split_bus(self.pin(name, pin) or "")[::-1]

    def instance(self, name):
        """Instance by its name without the escape."""
        return self.names.get(name)

    def sequential(self, name):
        return re.match(r"(SDF|DFF|ICG|DHL|DLL|fakeram)", self.cell(name)) is not None


def split_bus(net):
    """Nets of a concatenation, most significant first, or the one net."""
    if not net.startswith("{"):
        return [net] if net else []
    return [bit.strip() for bit in net.strip("{}").split(",")]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Verilog identifier of an instance name without its escape."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def inverting(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def passing(cell):
    """Cells that a scan path or a reset tree may run through."""
    return cell == "assign" or re.match(r"(BUF|HB|INV|CKINV|DLL|DHL)", cell) is not None


def known(cell):
    return cell == "assign" or cell in MACROS or KIT_CELL.match(cell) is not None
