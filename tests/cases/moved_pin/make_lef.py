#!/usr/bin/env python3
"""Copy of the block's abstract with one pin moved."""

import re
import sys
from decimal import Decimal
from pathlib import Path

source, target, pin, dx, dy = sys.argv[1:6]
dx, dy = Decimal(dx), Decimal(dy)
text = Path(source).read_text()
block = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$", re.S | re.M)
found = block.findall(text)
if len(found) != 1:
    sys.exit(f"make_lef: pin {pin} found {len(found)} times in {source}")


def move(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x1 + dx} {y1 + dy} {x2 + dx} {y2 + dy} ;"


moved, count = re.subn(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, found[0])
if count == 0:
    sys.exit(f"make_lef: pin {pin} has no rectangle in {source}")
Path(target).write_text(text.replace(found[0], moved))
print(f"make_lef: {target} has pin {pin} moved by {dx}, {dy} um")
