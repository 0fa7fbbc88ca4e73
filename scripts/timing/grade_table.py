#!/usr/bin/env python3
"""Setup slack of one stage at both grades, by mode and by class of path."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("WIDE", "PREC", "SHIFT", "CAPTURE")


def read_rows(folder, mode):
    path = folder / f"{mode}.classes.txt"
    if not path.exists():
        sys.exit(f"grade_table: {path} is missing")
    with path.open() as handle:
        return {row["class"]: row for row in csv.DictReader(handle, delimiter="\t")}


def read_summary(folder, mode):
    path = folder / f"{mode}.summary.txt"
    if not path.exists():
        sys.exit(f"grade_table: {path} is missing")
    words = path.read_text().split()
    if len(words) < 2 or words[0] != "grade" or len(words) % 2:
        sys.exit(f"grade_table: {path} does not read 'grade MODE key value ...'")
    return dict(zip(words[2::2], words[3::2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the grade folder, with one folder for each period")
    parser.add_argument("--fast", default="6.944", help="clk_wide's period at the fast grade")
    parser.add_argument("--slow", default="8.333", help="clk_wide's period at the slow grade")
    args = parser.parse_args()
    fast_folder = args.folder / args.fast
    slow_folder = args.folder / args.slow

    # totals of each mode
    print(f"{'mode':8} {'setup ' + args.fast:>13} {'tns':>9} {'failing':>8} {'gates':>7}"
          f" {'setup ' + args.slow:>13} {'tns':>9} {'failing':>8} {'gates':>7}")
    for mode in MODES:
        fast = read_summary(fast_folder, mode)
        slow = read_summary(slow_folder, mode)
        print(f"{mode:8} {fast['setup']:>13} {fast['tns']:>9} {fast['failing']:>8} {fast['gates']:>7}"
              f" {slow['setup']:>13} {slow['tns']:>9} {slow['failing']:>8} {slow['gates']:>7}")
    print()

    # worst path of each class at the fast grade, with the slack of the slow grade's worst
    print("mode\tclass\tnear\tslack_fast\tslack_slow\tcells\tdata_ns\twire_ns\tlaunch_ns\tcapture_ns\tdistance_um"
          "\tstart -> end")
    for mode in MODES:
        fast = read_rows(fast_folder, mode)
        slow = read_rows(slow_folder, mode)
        for name, row in fast.items():
            other = slow.get(name)
            slack = other["slack"] if other else "-"
            ends = f"{row['start']} -> {row['end']}"
            if other and (other["start"], other["end"]) != (row["start"], row["end"]):
                ends += f" (at {args.slow}: {other['start']} -> {other['end']})"
            print("\t".join([mode, name, row["near"], row["slack"], slack, row["cells"], row["data_ns"],
                             row["wire_ns"], row["launch_ns"], row["capture_ns"], row["distance_um"], ends]))


if __name__ == "__main__":
    main()
