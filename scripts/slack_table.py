#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner in two sign-off runs, side by side.

Reads the slack items of each run's report.json (the sign-off's own report) and prints a table in
reStructuredText: mode, corner, setup and hold of the first run, of the second, and the change.
Usage: slack_table.py --before REPORT --after REPORT [--labels 1.0 1.1]
"""

import argparse
import json
import re
import sys

KINDS = ("setup", "hold")


def slacks(path):
    report = json.load(open(path))
    try:
        items = report["checks"]["slack"]["items"]
    except KeyError:
        sys.exit(f"slack_table: {path} has no slack items")
    found = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in KINDS:
            continue
        value = re.match(r"\s*([-+]?[\d.]+) ns", item["text"])
        if not value:
            sys.exit(f"slack_table: cannot read {item['name']} in {path}: {item['text']}")
        found[(parts[1], parts[2], parts[0])] = float(value.group(1))
    if not found:
        sys.exit(f"slack_table: no setup or hold item in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()
    before, after = slacks(arguments.before), slacks(arguments.after)
    keys = sorted({key[:2] for key in before} | {key[:2] for key in after})
    first, second = arguments.labels
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["mode", "corner"] + [f"{kind} {label}" for kind in KINDS for label in (first, second)] + \
             [f"{kind} change" for kind in KINDS]
    print("   * - " + "\n     - ".join(header))
    for mode, corner in keys:
        cells = [mode, corner]
        for kind in KINDS:
            for table in (before, after):
                value = table.get((mode, corner, kind))
                cells.append("missing" if value is None else f"{value:+.3f}")
        for kind in KINDS:
            a, b = before.get((mode, corner, kind)), after.get((mode, corner, kind))
            cells.append("" if a is None or b is None else f"{b - a:+.3f}")
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
