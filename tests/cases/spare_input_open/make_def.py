#!/usr/bin/env python3
"""Copy of a final DEF with one input of a spare cell taken off its net.
Usage: make_def.py FINAL.def OUT.def [INSTANCE/PIN]
Without INSTANCE/PIN it is input B of the first NAND2 of the lowest cluster."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
if len(sys.argv) > 3:
    instance, pin = sys.argv[3].rsplit("/", 1)
else:
    numbers = sorted({int(number) for number in re.findall(r"^\s*-\s+spare_c(\d+)_nand20\s", text, re.M)})
    if not numbers:
        sys.exit(f"make_def.py: {source} has no spare NAND2")
    instance, pin = f"spare_c{numbers[0]}_nand20", "B"

nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S)
connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")
found = list(connection.finditer(text, nets.start(), nets.end())) if nets else []
if len(found) != 1:
    sys.exit(f"make_def.py: {instance}/{pin} is on {len(found)} nets in {source}")
text = text[:found[0].start()] + text[found[0].end():]
Path(target).write_text(text)
print(f"make_def.py: {instance}/{pin} left open in {target}")
