#!/usr/bin/env python3
"""Assertions that fired in the logs of a set of runs, by source line.

Exits 1 when any fired, and 2 when a log is missing or empty.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Both simulators name the source line of a failed assertion on the line
# that reports it
FIRED = re.compile(r"(?:^|[\s/])([\w.]+\.sv):(\d+):.*\bassert", re.IGNORECASE)
LABEL = re.compile(r"\s*(\w+)\s*:\s*assert\b")


def fired(log):
    """Source lines of the assertions that fired in one log."""
    found = set()
    for line in log.read_text(errors="replace").splitlines():
        match = FIRED.search(line)
        if match:
            found.add(f"{match[1]}:{match[2]}")
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def label(rtl, source):
    """The source line with the assertion's label, from its line or the one above."""
    name, number = source.rsplit(":", 1)
    path = Path(rtl) / name
    if not path.exists():
        return source
    text = path.read_text().splitlines()
    index = int(number) - 1
    for candidate in text[max(index - 1, 0):index + 1][::-1]:
        match = LABEL.match(candidate)
        if match:
            return f"{source} ({match[1]})"
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the sources, for the labels")
    parser.add_argument("--title", default="runs")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    missing = [log for log in args.logs if not log.is_file() or log.stat().st_size == 0]
    for log in missing:
        print(f"{args.title}: no log {log}")
    starts = defaultdict(list)
    for log in args.logs:
        if log not in missing:
            for source in fired(log):
                starts[source].append(log.stem)

    print(f"{args.title}: {len(starts)} assertions fired in {len(args.logs)} runs")
    for source in sorted(starts, key=lambda source: (-len(starts[source]), source)):
        print(f"  {label(args.rtl, source):55s} {len(starts[source]):3d} of {len(args.logs)}: "
              f"{' '.join(sorted(starts[source], key=natural))}")
    if missing:
        return 2
    return 1 if starts else 0


if __name__ == "__main__":
    sys.exit(main())
