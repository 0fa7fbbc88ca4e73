#!/usr/bin/env python3
"""MANIFEST.txt of the pce hand-off: each file with its size and what it holds.

Fails on a file that is missing or empty, and on a file in the folder that no entry describes, so that the
list stays whole. The folder run/ holds logs and is no view.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

MODES = {"wide": "WIDE", "prec": "PREC", "shift": "SHIFT", "capture": "CAPTURE"}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# file patterns and what they hold, in the order of the list
ENTRIES = [
    ("pce.gds", "layout: the merged GDS with the kit's cells and SRAMs"),
    ("pce.lef", "abstract: outline, pins, obstructions over the whole block on Metal1 to Metal5 and TopMetal1"),
    ("pce.v", "netlist: the final netlist with scan"),
    ("pce_*_*.lib", "timing view of one mode at one corner"),
    ("pce_slow.spef", "parasitics of the final layout, capacitance scaled by 1.12"),
    ("pce_typ.spef", "parasitics of the final layout"),
    ("pce_fast.spef", "parasitics of the final layout, capacitance scaled by 0.88"),
    ("constraints/pce_*_*.sdc", "standalone constraints of one mode at one corner"),
    ("pce_pins.csv", "pin order: direction, edge, layer, position and order along the edge"),
    ("pce_scan_chains.txt", "scan chains in shift order, with lockup latches, trees and the test pins' values"),
    ("timing.txt", "worst slacks of each mode and port group at the slow and fast corners, timed from this folder "
                   "alone, beside the block's own"),
]


def describe(name):
    """What a file holds, with its mode and corner where its name gives them."""
    for pattern, text in ENTRIES:
        if fnmatch.fnmatch(name, pattern):
            stem = Path(name).stem.split("_")
            if len(stem) == 3 and stem[1] in MODES and stem[2] in CORNERS:
                return f"{text}: {MODES[stem[1]]}, {CORNERS[stem[2]]}"
            return text
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("views", nargs="+", help="every file that the hand-off must hold, relative to the folder")
    args = parser.parse_args()

    folder = Path(args.folder)
    faults = []
    for view in args.views:
        path = folder / view
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{view} is missing or empty")
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.relative_to(folder).parts[0] != "run" and path.name != "MANIFEST.txt")
    rows = []
    for name in files:
        text = describe(name)
        if text is None:
            faults.append(f"{name} is in the folder, and no entry of the manifest describes it")
            continue
        if name not in args.views:
            faults.append(f"{name} is in the folder, and the make rules do not build it")
        rows.append((name, (folder / name).stat().st_size, text))
    for fault in faults:
        print(f"manifest: FAIL {fault}")
    if faults:
        return 1
    with open(folder / "MANIFEST.txt", "w") as manifest:
        manifest.write("# pce hand-off, written by scripts/handoff/manifest.py\n")
        manifest.write("%-34s %12s  %s\n" % ("file", "bytes", "content"))
        for row in rows:
            manifest.write("%-34s %12d  %s\n" % row)
    print(f"manifest: {len(rows)} files listed in {folder / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
