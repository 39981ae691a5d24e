#!/usr/bin/env python3
"""Copy of a scan description that puts one free-running scan cell behind
a clock gate. Usage: make_description.py DESCRIPTION OUT CELL GATE"""

import re
import sys
from pathlib import Path

source, target, cell, gate = sys.argv[1:5]
text = Path(source).read_text()
cells = re.findall(rf"^cell \d+ \d+ ({re.escape(cell)}\S*) ", text, re.M)
if len(cells) != 1:
    sys.exit(f"make_description: {len(cells)} scan cells named {cell} in {source}")
if re.search(rf"^gated {re.escape(cells[0])} ", text, re.M):
    sys.exit(f"make_description: {cells[0]} is behind a gate already in {source}")


def add(match):
    count = int(match.group(2)) + 1
    return f"{match.group(1)}{count}{match.group(3)}\ngated {cells[0]} {gate}"


text, count = re.subn(rf"^(gate {re.escape(gate)} \S+ \S+ \S+ \S+ )(\d+)( .*)$", add, text, flags=re.M)
if count != 1:
    sys.exit(f"make_description: gate {gate} found {count} times in {source}")
Path(target).write_text(text)
print(f"make_description: {target} puts {cells[0]} behind {gate}")
