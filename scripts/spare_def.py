#!/usr/bin/env python3
"""Copy of a final DEF with only the macros and the spare cells, for a
picture of where the spares stand.

Usage: spare_def.py FINAL.def OUT.def
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEPT = re.compile(r"^(spare_c\d+_|fakeram7_)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:3]
    kept = []
    section = None
    entry = []
    count = 0
    for line in open(source):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith(("NETS", "SPECIALNETS")):
            section = "nets"
        if section == "components":
            if line.startswith("END COMPONENTS"):
                kept.append(f"COMPONENTS {count} ;\n")
                kept += entry
                kept.append(line)
                section = None
                continue
            found = COMPONENT.match(line)
            if found and (KEPT.match(found.group(1)) or KEPT.match(found.group(2))):
                entry.append(line)
                count += 1
            continue
        if section == "nets":
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
            continue
        kept.append(line)
    if count == 0:
        sys.exit(f"spare_def: no spare cell or macro in {source}")
    with open(target, "w") as output:
        output.writelines(kept)
    print(f"spare_def: {count} macros and spare cells written to {target}")


if __name__ == "__main__":
    main()
