#!/usr/bin/env python3
"""Copy of a design description with one clock at another period."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.period_ns <= 0:
        sys.exit(f"design_clock: period {args.period_ns} ns is not positive")
    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_clock: {args.design} has {len(clocks)} clocks named {args.clock}, not one")

    # Target follows the period, so synthesis and the bench see one figure
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_clock: {output} has {args.clock} at {args.period_ns:g} ns")


if __name__ == "__main__":
    main()
