"""Copy of a netlist in which the clock gate of the first SRAM macro takes the
macro's write enable for its enable, for the deliberate failure of the macro
gate check."""
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))


def net(body, pin):
    found = re.search(r"\.\s*" + pin + r"\s*\(\s*([^()]*?)\s*\)", body)
    return found.group(1) if found else None


# The first macro, its gate and its write enable
macro = next((match for match in instances if match.group(1).startswith("fakeram7_")), None)
if not macro:
    sys.exit(f"make_netlist: no macro in {source}")
name = macro.group(2).lstrip("\\")
clock, write_enable, chip_enable = (net(macro.group(3), pin) for pin in ("clk", "we_in", "ce_in"))
gates = [match for match in instances if match.group(1).startswith("ICG") and net(match.group(3), "GCLK") == clock]
if len(gates) != 1:
    sys.exit(f"make_netlist: the clock pin of {name} is not on the output of one clock gate in {source}")
gate = gates[0]
gate_name = gate.group(2).lstrip("\\")
enable = net(gate.group(3), "ENA")
if enable != chip_enable or not write_enable or write_enable == chip_enable:
    sys.exit(f"make_netlist: the gate of {name} is not on its chip enable, or the write enable is no other net")

# Tie the gate's enable to the write enable
pin = re.search(r"\.\s*ENA\s*\(\s*[^()]*?\s*\)", gate.group(3))
start, end = gate.start(3) + pin.start(), gate.start(3) + pin.end()
target.parent.mkdir(parents=True, exist_ok=True)
# An escaped name ends at a blank
written = write_enable + " " if write_enable.startswith("\\") else write_enable
target.write_text(text[:start] + f".ENA({written})" + text[end:])
print(f"make_netlist: {name}: the enable of its clock gate {gate_name} is now {write_enable}, "
      f"its write enable, in {target}")
