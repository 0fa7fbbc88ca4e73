#!/usr/bin/env python3
"""Drive points of the timed runs"""

import argparse
import re
import sys
from pathlib import Path

WIDE_PERIODS = ("8.333", "6.944")
PREC_PERIOD = 12.207
SAMPLE_SHARE = 0.65
LINK_WINDOW = 4.0
DEFAULT_FRACTION = 0.5

INTERFACE_LINE = re.compile(r"interface (\w+) ports .+ endpoints (\d+) flops (\d+)$")
ARRIVAL_LINE = re.compile(r"arrival (\w+) (\S+)$")
RISE_LINE = re.compile(r"\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+) f ")


class DriveError(Exception):
    """A report that is missing or does not parse, or a drive point outside its window."""


def read_report(path, corner, clocks, wide_period):
    """Clock arrival at the flops of each interface, from the timer's report of one corner and mode, timed with
    clk_wide at the grade's period."""
    path = Path(path)
    if not path.is_file():
        raise DriveError(f"missing arrival report {path}")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:2] != ["corner", corner]:
        raise DriveError(f"{path}: not a report of the {corner} corner")
    header = lines[0].split()
    if "clk_wide" not in header[:-1]:
        raise DriveError(f"{path}: the report does not state clk_wide's period")
    timed = header[header.index("clk_wide") + 1]
    if f"{float(timed):.3f}" != f"{float(wide_period):.3f}":
        raise DriveError(f"{path}: the session timed clk_wide at {timed} ns, not at the grade's {float(wide_period):.3f} ns")
    if lines[-1] != "end of report":
        raise DriveError(f"{path}: the report does not end, so the session stopped early")

    interfaces = {}
    current = None
    pin = None
    for number, line in enumerate(lines[1:-1], 2):
        match = INTERFACE_LINE.match(line)
        if match:
            current = {"clock": clocks[match.group(1)], "flops": int(match.group(3)), "pins": {}}
            interfaces[match.group(1)] = current
            continue
        match = ARRIVAL_LINE.match(line)
        if match and current is not None:
            pin = match.group(2)
            continue
        match = RISE_LINE.match(line)
        if match and pin is not None:
            if match.group(1) != current["clock"]:
                raise DriveError(f"{path}:{number}: {pin} is clocked by {match.group(1)}, expected {current['clock']}")
            current["pins"][pin] = (float(match.group(2)), float(match.group(3)))
            pin = None
            continue
        if line.startswith("(") and pin is None:
            continue
        raise DriveError(f"{path}:{number}: unparsed line: {line}")

    # summarize each interface
    for name, clock in clocks.items():
        found = interfaces.get(name)
        if found is None:
            raise DriveError(f"{path}: no {name} interface")
        pins = found["pins"]
        if not pins or len(pins) != found["flops"]:
            raise DriveError(f"{path}: {name} names {found['flops']} flops and gives the arrival of {len(pins)}")
        middles = [(early + late) / 2.0 for early, late in pins.values()]
        found["early"] = sum(early for early, _ in pins.values()) / len(pins)
        found["late"] = sum(late for _, late in pins.values()) / len(pins)
        found["mean"] = sum(middles) / len(middles)
        found["spread"] = (min(middles), max(middles))
    return interfaces


def drive_points(wide, prec, fraction, wide_period):
    """The testbench's plusargs, each at the given fraction of its window after the mean arrival; smp_*'s window
    in WIDE is 65% of the grade's clk_wide period."""
    points = []
    for plusarg, interface, report, window in (
            ("wide_drive_ns", "sample", wide, SAMPLE_SHARE * wide_period),
            ("prec_drive_ns", "sample", prec, SAMPLE_SHARE * PREC_PERIOD),
            ("fabric_drive_ns", "link", wide, LINK_WINDOW)):
        found = report[interface]
        start = found["mean"]
        drive = round(start + fraction * window, 3)
        if not start <= drive <= start + window:
            raise DriveError(f"{plusarg} {drive:.3f} ns lies outside its window, {start:.3f} to {start + window:.3f} ns")
        points.append({"plusarg": plusarg, "interface": interface, "clock": found["clock"], "flops": found["flops"],
                       "early": found["early"], "late": found["late"], "arrival": start, "spread": found["spread"],
                       "window": (start, start + window), "drive": drive})
    return points


def plusargs(points):
    return " ".join(f"+{point['plusarg']}={point['drive']:.3f}" for point in points)


def main():
    parser = argparse.ArgumentParser(description="Drive points of a timed run from the timer's arrival reports.")
    parser.add_argument("--wide", required=True, help="arrival report written with the WIDE constraints")
    parser.add_argument("--prec", required=True, help="arrival report written with the PREC constraints")
    parser.add_argument("--corner", required=True, help="corner that both reports must state")
    parser.add_argument("--period", required=True, choices=WIDE_PERIODS, help="clk_wide's period of the grade, in ns")
    parser.add_argument("--fraction", type=float, default=DEFAULT_FRACTION, help="share of each window after the arrival")
    arguments = parser.parse_args()

    try:
        wide = read_report(arguments.wide, arguments.corner, {"sample": "clk_wide", "link": "clk_fab"}, arguments.period)
        prec = read_report(arguments.prec, arguments.corner, {"sample": "clk_prec", "link": "clk_fab"}, arguments.period)
        points = drive_points(wide, prec, arguments.fraction, float(arguments.period))
    except DriveError as error:
        print(f"drive points FAIL: {error}")
        return 1
    for point in points:
        print(f"{point['plusarg']}: {point['clock']} at {point['flops']} flops, mean arrival {point['arrival']:.3f} ns, "
              f"window {point['window'][0]:.3f} to {point['window'][1]:.3f} ns, drive {point['drive']:.3f} ns")
    print(plusargs(points))
    return 0


if __name__ == "__main__":
    sys.exit(main())
