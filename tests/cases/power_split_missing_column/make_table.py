#!/usr/bin/env python3
"""Copy of an instance power table without one of its columns.
Usage: make_table.py TABLE OUT.tsv COLUMN"""

import sys
from pathlib import Path

source, target, column = sys.argv[1:4]
lines = Path(source).read_text().splitlines()
header = lines[0].split("\t") if lines else []
if column not in header:
    sys.exit(f"make_table.py: {source} has no column {column}")
drop = header.index(column)

copy = []
for line in lines:
    fields = line.split("\t")
    copy.append("\t".join(fields[:drop] + fields[drop + 1:]))
Path(target).write_text("\n".join(copy) + "\n")
print(f"make_table.py: {target} is {source} without column {column}, {len(lines) - 1} instances")
