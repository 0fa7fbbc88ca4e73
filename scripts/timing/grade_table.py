#!/usr/bin/env python3
"""Setup slack of one stage at each grade, by mode and by class of path."""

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
    parser.add_argument("--periods", nargs="+", default=["6.944", "8.333"],
                        help="clk_wide's periods, the fast grade's first; its paths lead the table")
    args = parser.parse_args()
    folders = [args.folder / period for period in args.periods]

    # totals of each mode
    heads = "".join(f" {'setup ' + period:>13} {'tns':>9} {'failing':>8} {'gates':>7}" for period in args.periods)
    print(f"{'mode':8}{heads}")
    for mode in MODES:
        line = f"{mode:8}"
        for folder in folders:
            summary = read_summary(folder, mode)
            line += f" {summary['setup']:>13} {summary['tns']:>9} {summary['failing']:>8} {summary['gates']:>7}"
        print(line)
    print()

    # worst path of each class at the first period, with the slack of the others' worst
    slacks = "\t".join(f"slack_{period}" for period in args.periods)
    print(f"mode\tclass\tnear\t{slacks}\tcells\tdata_ns\twire_ns\tlaunch_ns\tcapture_ns\tdistance_um"
          "\tstart -> end")
    for mode in MODES:
        first = read_rows(folders[0], mode)
        others = [read_rows(folder, mode) for folder in folders[1:]]
        for name, row in first.items():
            values = [row["slack"]]
            ends = f"{row['start']} -> {row['end']}"
            for period, rows in zip(args.periods[1:], others):
                other = rows.get(name)
                values.append(other["slack"] if other else "-")
                if other and (other["start"], other["end"]) != (row["start"], row["end"]):
                    ends += f" (at {period}: {other['start']} -> {other['end']})"
            print("\t".join([mode, name, row["near"], *values, row["cells"], row["data_ns"],
                             row["wire_ns"], row["launch_ns"], row["capture_ns"], row["distance_um"], ends]))


if __name__ == "__main__":
    main()
