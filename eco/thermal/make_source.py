#!/usr/bin/env python3
"""Patched copy of the release 1.0 sources for the thermal throttle ECO."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

PATCHES = ["rtl.patch", "bench.patch"]


def relocate(path, prefix):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--output", required=True)
    parser.add_argument("--patch", action="append", help="apply only these patches, in order")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    output = pathlib.Path(args.output)
    patches = root / "eco" / "thermal"

    # Fresh copy of the frozen sources
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    shutil.copytree(root / "rtl", output / "rtl")
    shutil.copytree(root / "tb", output / "tb")
    shutil.copy(root / "design.json", output / "design.json")

    # Patches in order; a patch that does not apply exactly stops the copy
    for name in args.patch or PATCHES:
        patch = patches / name
        if not patch.is_file():
            sys.exit(f"make_source: no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0",
                                 "-i", str(patch)], cwd=output, capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout:
            sys.exit(f"make_source: {name} does not apply exactly\n{result.stdout}{result.stderr}")
        print(f"make_source: applied {name}")

    # The copy's design.json names the copy's files, relative to the project
    design_path = output / "design.json"
    design = json.loads(design_path.read_text())
    prefix = output.resolve().relative_to(root) if output.resolve().is_relative_to(root) else output
    prefix = str(prefix)
    design["files"] = [relocate(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, prefix) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], prefix)
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_source: {output} holds the patched sources")


if __name__ == "__main__":
    main()
