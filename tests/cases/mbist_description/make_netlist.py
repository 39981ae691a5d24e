#!/usr/bin/env python3
"""Copy of a netlist with one memory macro taken out.
Usage: make_netlist.py NETLIST.v OUT.v INSTANCE"""

import re
import sys
from pathlib import Path

source, target, instance = sys.argv[1:4]
text = Path(source).read_text()
statement = re.compile(rf"^\s*fakeram\w*\s+\\?{re.escape(instance)}\s*\(.*?\);\n", re.S | re.M)
text, count = statement.subn("", text)
if count != 1:
    sys.exit(f"make_netlist: memory {instance} found {count} times in {source}")
Path(target).write_text(text)
print(f"make_netlist: {target} lacks memory {instance}")
