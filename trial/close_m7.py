#!/usr/bin/env python3
"""Copy of the block's abstract with M7 obstructed over the whole die."""

import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")

source, target = sys.argv[1:3]
lines = Path(source).read_text().splitlines(keepends=True)

# M7 rectangles of the obstruction, replaced by their bounding box
in_obs = False
layer = None
first = None
boxes = []
kept = []
for line in lines:
    if re.match(r"^\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"^\s*END\s*$", line):
        in_obs = False
    elif in_obs and re.match(r"^\s*LAYER\s+(\S+)", line):
        layer = re.match(r"^\s*LAYER\s+(\S+)", line).group(1)
    elif in_obs and layer == "M7" and RECT.match(line):
        boxes.append([float(value) for value in RECT.match(line).groups()])
        if first is None:
            first = len(kept)
            kept.append(None)
        continue
    kept.append(line)

if not boxes:
    sys.exit(f"close_m7: no M7 obstruction in {source}")
x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
kept[first] = f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n"
Path(target).write_text("".join(kept))
print(f"close_m7: {target} has M7 obstructed over {x0:g} {y0:g} {x1:g} {y1:g}, "
      f"from {len(boxes)} rectangles")
