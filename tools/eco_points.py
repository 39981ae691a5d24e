#!/usr/bin/env python3
"""Register inputs that differ between two netlists, from eqcheck's report."""

import json
import sys


def main():
    report_path, output_path = sys.argv[1:3]
    report = json.load(open(report_path))
    diagnosis = report.get("diagnosis")
    if diagnosis is None:
        sys.exit(f"eco_points: {report_path} has no diagnosis (verdict {report.get('verdict')})")
    if diagnosis.get("undecided", 1) != 0 or diagnosis.get("open"):
        sys.exit(f"eco_points: {diagnosis.get('undecided')} points undecided, {len(diagnosis.get('open') or [])} open")
    if diagnosis.get("failing_found") != len(diagnosis.get("failing", [])):
        sys.exit("eco_points: the report lists fewer failing points than it found")
    points = sorted({entry["candidate"] for entry in diagnosis["failing"]})
    with open(output_path, "w") as output:
        output.write("# Register inputs whose next state differs, from the paired equivalence check\n")
        for point in points:
            output.write(point + "\n")
    print(f"eco_points: {len(points)} changed points, {len(diagnosis.get('unmatched', []))} registers without partner")


if __name__ == "__main__":
    main()
