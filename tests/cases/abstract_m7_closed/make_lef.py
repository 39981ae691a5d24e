#!/usr/bin/env python3
"""Copy of the block's abstract with M7 obstructed like M6, over the whole die."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
layer = re.compile(r"^(\s*LAYER\s+(M6|M7)\s*;\s*\n)((?:\s*RECT\b.*\n)+)", re.M)
found = {match.group(2): match for match in layer.finditer(text)}
if set(found) != {"M6", "M7"}:
    sys.exit(f"make_lef: {source} lacks an M6 or M7 obstruction")
m7 = found["M7"]
text = text[:m7.start(3)] + found["M6"].group(3) + text[m7.end(3):]
Path(target).write_text(text)
print(f"make_lef: {target} has M7 obstructed over the whole die")
