#!/usr/bin/env python3
"""Copy of a final DEF with one cell moved one site along its row.
Usage: make_def.py FINAL.def OUT.def CELL"""

import re
import sys
from pathlib import Path

source, target, cell = sys.argv[1:4]
text = Path(source).read_text()
section = re.search(r"^COMPONENTS\s+\d+\s*;.*?^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"make_def.py: {source} has no COMPONENTS section")
placement = re.compile(rf"^(\s*-\s+{re.escape(cell)}\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)",
                       re.M | re.S)
found = list(placement.finditer(text, section.start(), section.end()))
if len(found) != 1:
    sys.exit(f"make_def.py: cell {cell} found placed {len(found)} times in {source}")
x, y = int(found[0].group(2)), int(found[0].group(4))

# The row that holds the cell gives the site width; the cell moves east,
# or west at the east end of the row
rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                  text, re.M)
row = [(int(start), int(count), int(step)) for start, row_y, count, step in rows
       if int(row_y) == y and int(start) <= x < int(start) + int(count) * int(step)]
if len(row) != 1:
    sys.exit(f"make_def.py: cell {cell} at {x} {y} lies in {len(row)} rows")
start, count, step = row[0]
moved = x + step if x + step < start + (count - 1) * step else x - step

match = found[0]
text = text[:match.start(2)] + str(moved) + text[match.end(2):]
Path(target).write_text(text)
print(f"make_def.py: {cell} moved from {x} {y} to {moved} {y} in {target}")
