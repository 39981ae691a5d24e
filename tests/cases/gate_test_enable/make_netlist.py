#!/usr/bin/env python3
"""Copy of a netlist with the test enable of one clock gate tied low.
Usage: make_netlist.py NETLIST.v OUT.v INSTANCE"""

import re
import sys
from pathlib import Path

source, target, instance = sys.argv[1:4]
text = Path(source).read_text()
statement = re.compile(rf"^(\s*ICGx\w*\s+\\?{re.escape(instance)}\s*\()(.*?)(\);)", re.S | re.M)


def tie(match):
    body, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", match.group(2))
    if count != 1:
        sys.exit(f"make_netlist: clock gate {instance} has {count} SE pins")
    return match.group(1) + body + match.group(3)


text, count = statement.subn(tie, text)
if count != 1:
    sys.exit(f"make_netlist: clock gate {instance} found {count} times in {source}")
Path(target).write_text(text)
print(f"make_netlist: {target} has the test enable of {instance} tied low")
