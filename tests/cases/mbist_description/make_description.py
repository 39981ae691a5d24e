#!/usr/bin/env python3
"""Copy of a BIST description whose drain, and so its total, is one cycle
too long. Usage: make_description.py DESCRIPTION OUT"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
for part in ("drain", "total"):
    text, count = re.subn(rf"^(cycles {part} count=)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"make_description: {count} '{part}' cycle counts in {source}")
Path(target).write_text(text)
print(f"make_description: {target} has a drain and a total one cycle longer")
