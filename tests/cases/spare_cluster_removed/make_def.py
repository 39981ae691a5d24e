#!/usr/bin/env python3
"""Copy of a final DEF without one spare cluster: its cells, its nets and
every connection to its cells. Usage: make_def.py FINAL.def OUT.def [CLUSTER]
Without CLUSTER the middle one of the cluster numbers is removed."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
numbers = sorted({int(number) for number in re.findall(r"^\s*-\s+spare_c(\d+)_\S+\s", text, re.M)})
if not numbers:
    sys.exit(f"make_def.py: {source} has no spare cluster")
cluster = int(sys.argv[3]) if len(sys.argv) > 3 else numbers[len(numbers) // 2]
prefix = f"spare_c{cluster}_"


def rewrite(name, keep):
    """Statements of one section that KEEP returns, as it returns them."""
    global text
    match = re.search(rf"^({name})\s+\d+\s*;\n(.*?)^(END {name}\b)", text, re.M | re.S)
    if not match:
        sys.exit(f"make_def.py: {source} has no {name} section")
    statements = re.findall(r"\s*-\s.*?;[^\n]*\n", match.group(2), re.S)
    if "".join(statements) != match.group(2):
        sys.exit(f"make_def.py: {name} section of {source} not understood")
    kept = [statement for statement in map(keep, statements) if statement]
    text = (text[:match.start()] + f"{name} {len(kept)} ;\n" + "".join(kept) + text[match.start(3):])
    return len(statements) - len(kept)


def cell(statement):
    return None if statement.split()[1].startswith(prefix) else statement


def net(statement):
    if statement.split()[1].startswith(prefix):
        return None
    head, plus, tail = statement.partition("+")
    trimmed = re.sub(rf"\(\s*{prefix}\S+\s+\S+\s*\)\s*", "", head)
    # A net left without a connection went with the cluster
    return None if "(" not in trimmed and trimmed != head else trimmed + plus + tail


cells = rewrite("COMPONENTS", cell)
nets = rewrite("NETS", net)
if not cells:
    sys.exit(f"make_def.py: no cell of cluster {cluster} in {source}")
Path(target).write_text(text)
print(f"make_def.py: cluster {cluster} removed, {cells} cells and {nets} nets, in {target}")
