#!/usr/bin/env python3
"""Per-check pass counts of two sets of bench logs, and the ones that fell."""

import argparse
import re
import sys
from pathlib import Path

CHECK_LINE = re.compile(r"^CHECK (\S+) passed (\d+)(?:, failed (\d+))?\s*$")


def run_key(path):
    """The run's plusargs, spelled the same for both log namings.

    A run of the bench make targets is named after its plusargs with every
    other character replaced by an underscore (_test_mbist_fault__sram_fault_u_ram),
    and a run of the sign-off command lists them after "run."
    (run.test=mbist_fault,sram_fault=u_ram). Both become the first form.
    """
    stem = path.name
    if stem.endswith(".log"):
        stem = stem[: -len(".log")]
    if stem.startswith("run."):
        args = [arg for arg in stem[len("run."):].split(",") if not arg.startswith("period_ns=")]
        stem = " ".join("+" + arg for arg in args)
    return re.sub(r"[^A-Za-z0-9]", "_", stem)


def is_run_log(path):
    name = path.name
    return name.endswith(".log") and (name.startswith("_test_") or name.startswith("run.test="))


def collect(sources):
    paths = []
    for source in sources:
        source = Path(source)
        if source.is_dir():
            paths.extend(sorted(p for p in source.iterdir() if is_run_log(p)))
        elif source.is_file():
            paths.append(source)
        else:
            sys.exit(f"bench_counts: {source} does not exist")
    runs = {}
    for path in paths:
        key = run_key(path)
        if key in runs:
            sys.exit(f"bench_counts: {path} and {runs[key]['path']} are the same run")
        passed = {}
        failed = {}
        finished = False
        for line in path.read_text(errors="replace").splitlines():
            match = CHECK_LINE.match(line)
            if match:
                passed[match.group(1)] = int(match.group(2))
                if match.group(3):
                    failed[match.group(1)] = int(match.group(3))
            if line.startswith("BENCH PASS"):
                finished = True
        runs[key] = {"path": path, "passed": passed, "failed": failed, "finished": finished}
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", nargs="?", help="folder of the reference logs")
    parser.add_argument("new", nargs="?", help="folder of the logs to compare")
    parser.add_argument("--old", dest="old_files", nargs="+", default=[], help="reference log files")
    parser.add_argument("--new", dest="new_files", nargs="+", default=[], help="log files to compare")
    parser.add_argument("--all", action="store_true", help="print every check, not only those that fell")
    args = parser.parse_args()

    old_sources = ([args.old] if args.old else []) + args.old_files
    new_sources = ([args.new] if args.new else []) + args.new_files
    if not old_sources or not new_sources:
        parser.error("give the old and the new logs")
    old = collect(old_sources)
    new = collect(new_sources)
    if not old:
        sys.exit("bench_counts: no reference logs found")

    problems = 0
    checks = 0
    for key in sorted(old):
        if key not in new:
            print(f"MISSING run {key} ({old[key]['path'].name})")
            problems += 1
            continue
        before = old[key]["passed"]
        after = new[key]["passed"]
        if not new[key]["finished"]:
            print(f"FAILED  run {key}: {new[key]['path']} has no BENCH PASS")
            problems += 1
        for name in sorted(new[key]["failed"]):
            print(f"FAILED  {key} {name}: failed {new[key]['failed'][name]}")
            problems += 1
        for name in sorted(before):
            checks += 1
            if name not in after:
                print(f"MISSING {key} {name}: {before[name]} -> none")
                problems += 1
            elif after[name] < before[name]:
                print(f"FELL    {key} {name}: {before[name]} -> {after[name]}")
                problems += 1
            elif args.all:
                print(f"ok      {key} {name}: {before[name]} -> {after[name]}")
        for name in sorted(set(after) - set(before)):
            if args.all:
                print(f"new     {key} {name}: {after[name]}")

    print(f"{len(old)} runs, {checks} checks compared, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
