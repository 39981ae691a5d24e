#!/usr/bin/env python3
"""Functional clock periods of a sign-off configuration, as simulator
parameters of the four-state reset check (ps).

Usage: reset_periods.py CONFIG.toml

The configuration and the files it includes are read for the clocks timed
in mode func. Each of clk and ring_clk must have exactly one period there;
anything else stops the check."""

import sys
import tomllib
from pathlib import Path

PARAMETERS = {"clk": "CLK_PERIOD", "ring_clk": "RING_PERIOD"}


def tables(path, seen):
    """The configuration and its includes, paths counted from the working folder."""
    if path in seen:
        sys.exit(f"reset_periods: {path} includes itself")
    seen.add(path)
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"reset_periods: cannot read {path}: {error}")
    found = [data]
    for included in data.get("include", []):
        found += tables(included, seen)
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    periods = {name: set() for name in PARAMETERS}
    for data in tables(sys.argv[1], set()):
        for clock in data.get("timing", {}).get("clock", []):
            if "func" not in clock.get("modes", []):
                continue
            for name in clock.get("name", []):
                if name in periods:
                    periods[name].add(clock.get("period_ns"))
    lines = []
    for name, values in periods.items():
        if len(values) != 1 or not isinstance(next(iter(values)), (int, float)):
            sys.exit(f"reset_periods: {sys.argv[1]} gives {name} in mode func the periods "
                     f"{sorted(map(str, values))}, not one")
        period_ps = round(next(iter(values)) * 1000)
        if period_ps <= 0 or period_ps % 2:
            sys.exit(f"reset_periods: {name} period {period_ps} ps is not a positive even figure")
        lines.append(f"-G {PARAMETERS[name]}={period_ps}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
