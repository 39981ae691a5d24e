#!/usr/bin/env python3
"""Simulator arguments of every bench run of a design file, and of runs of its bench that the file does not list."""

import argparse
import json
import pathlib
import re
import sys


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_]", "_", plusargs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True, help="folder for one NAME.f a run and runs.txt")
    parser.add_argument("--period-ns", type=float, help="clk period, default the design file's")
    parser.add_argument("--also", action="append", default=[], help="another run of the design's bench")
    parser.add_argument("--run", action="append", help="only these runs")
    parser.add_argument("--rtl", help="take every RTL file from this folder instead")
    parser.add_argument("--model", help="take the design's reference model from this file instead")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    files = list(bench["files"])
    if args.model:
        if design["model"] not in files:
            sys.exit(f"bench_args: the bench does not compile the model {design['model']}")
        files[files.index(design["model"])] = args.model
    runs = [(plusargs, files) for plusargs in bench["plusargs"] + args.also]
    if args.run:
        missing = set(args.run) - {plusargs for plusargs, _ in runs}
        if missing:
            sys.exit(f"bench_args: no run {' '.join(sorted(missing))}")
        runs = [run for run in runs if run[0] in args.run]

    rtl = design["files"]
    if args.rtl:
        rtl = [str(pathlib.Path(args.rtl) / pathlib.Path(path).name) for path in rtl]

    # Models of the kit cells that the RTL places itself
    models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.sv"))
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    lines = []
    for plusargs, files in runs:
        sources = rtl + [model for model in models if model not in files] + files
        for path in sources:
            if not pathlib.Path(path).is_file():
                sys.exit(f"bench_args: {path} is missing")
        name = run_name(plusargs)
        (output / f"{name}.f").write_text("\n".join(sources + plusargs.split() + [f"+period_ns={period:g}"]) + "\n")
        lines.append(f"{name}\t{plusargs}")
    (output / "runs.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
