#!/usr/bin/env python3
"""Copy of the block's abstract with one pin taken out."""

import re
import sys
from pathlib import Path

source, target, pin = sys.argv[1:4]
text = Path(source).read_text()
block = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*\n", re.S | re.M)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"make_lef: pin {pin} found {count} times in {source}")
Path(target).write_text(text)
print(f"make_lef: {target} lacks pin {pin}")
