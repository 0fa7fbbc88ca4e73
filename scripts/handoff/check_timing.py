#!/usr/bin/env python3
"""Timing of the hand-off as the chip team reads it: each mode at the slow and the fast corner.

Runs scripts/handoff/time_handoff.tcl in OpenROAD's open static timer (sta), one session per mode and corner,
with the hand-off folder and the kit's Liberty alone. A run fails on any line of its log that it does not
know, which takes in every warning and error of the timer (an SDC object that is not found among them), on
an unconstrained endpoint, and on a session that ends badly or prints no slack. The worst slacks go to a
table beside the block's own timing under the project's constraints, which the constraints' generator logs.
With --self-test the check also plants an SDC line that names no object and an input without its delays,
and fails unless it finds both.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = "scripts/handoff/time_handoff.tcl"
TIMEOUT_S = 900
THREADS = 4

READING = re.compile(r"handoff timing: reading \S+$")
IDLE = re.compile(r"handoff timing: idle (\S+)$")
UNCONSTRAINED = re.compile(r"handoff timing: unconstrained (\S+)$")
SLACK = re.compile(r"handoff timing: (\w+) (\w+) setup (-?[\d.]+|INF) hold (-?[\d.]+|INF)$")
BLOCK = re.compile(r"handoff constraints (\w+) (\w+): block timing setup (-?[\d.]+) ns hold (-?[\d.]+) ns$")


class CheckError(Exception):
    """A run that cannot be judged."""


def sdc_path(handoff, mode, corner):
    return handoff / "constraints" / f"pce_{mode.lower()}_{corner}.sdc"


def run_session(handoff, mode, corner, sdc, log, paths):
    """One timer session; the log's lines, its exit code."""
    env = dict(os.environ, HANDOFF_DIR=str(handoff), HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_SDC=str(sdc), HANDOFF_PATHS=str(paths))
    command = ["sta", "-no_splash", "-exit", "-threads", str(THREADS), SCRIPT]
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CheckError("the open static timer sta is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} at {corner} ran over {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    return (result.stdout + result.stderr).splitlines(), result.returncode


def judge(lines, code, mode, corner):
    """Faults of one session's log, the slacks it printed and the number of idle scan data pins."""
    faults = []
    slacks = None
    idle = 0
    if code != 0:
        faults.append(f"{mode} {corner}: the timer ended with exit code {code}")
    for line in lines:
        if not line.strip() or READING.match(line):
            continue
        if IDLE.match(line):
            idle += 1
            continue
        found = UNCONSTRAINED.match(line)
        if found:
            faults.append(f"{mode} {corner}: unconstrained endpoint {found.group(1)}")
            continue
        found = SLACK.match(line)
        if found and (found.group(1), found.group(2)) == (mode, corner) and slacks is None:
            slacks = (found.group(3), found.group(4))
            continue
        faults.append(f"{mode} {corner}: {line.strip()}")
    if slacks is None:
        faults.append(f"{mode} {corner}: the timer printed no slack")
    elif "INF" in slacks:
        faults.append(f"{mode} {corner}: no path is timed (slack {slacks})")
    return faults, slacks, idle


def block_timing(run):
    """The block's slacks under the project's constraints, from the constraint generator's logs."""
    found = {}
    for log in sorted(run.glob("constraints_*.log")):
        for line in log.read_text().splitlines():
            match = BLOCK.match(line)
            if match:
                found[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
    return found


def self_test(handoff, run):
    """Plant an SDC line that names no object and an input without delays; both must fail."""
    misses = []
    folder = run / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    text = sdc_path(handoff, "WIDE", "slow").read_text()
    plants = {
        "an SDC line that names no object":
            text + "set_false_path -from [get_ports smp_no_such_port]\n",
        "inputs without their delays":
            "\n".join(line for line in text.splitlines()
                      if not (line.startswith("set_input_delay") and "smp_valid" in line)) + "\n",
    }
    for number, (what, planted) in enumerate(plants.items()):
        sdc = folder / f"plant_{number}.sdc"
        sdc.write_text(planted)
        lines, code = run_session(handoff, "WIDE", "slow", sdc, folder / f"plant_{number}.log",
                                  folder / f"plant_{number}.paths.rpt")
        faults, _, _ = judge(lines, code, "WIDE", "slow")
        print(f"handoff timing: self-test, {what}: {len(faults)} faults"
              + (f", first: {faults[0]}" if faults else ""))
        if not faults:
            misses.append(f"self-test: {what} went unnoticed")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--modes", default="WIDE PREC SHIFT CAPTURE")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--table", required=True, help="table of the worst slacks to write")
    parser.add_argument("--self-test", action="store_true", help="also plant two faults and require both found")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    run = handoff / "run"
    run.mkdir(parents=True, exist_ok=True)
    faults = []
    rows = []
    block = block_timing(run)
    for mode in args.modes.split():
        for corner in args.corners.split():
            sdc = sdc_path(handoff, mode, corner)
            if not sdc.is_file():
                raise CheckError(f"{sdc} is missing")
            lines, code = run_session(handoff, mode, corner, sdc, run / f"timing_{mode}_{corner}.log",
                                      run / f"timing_{mode}_{corner}.paths.rpt")
            found, slacks, idle = judge(lines, code, mode, corner)
            faults += found
            if (mode, corner) not in block:
                faults.append(f"{mode} {corner}: the constraint generator's log gives no block timing")
            own = block.get((mode, corner), ("-", "-"))
            setup, hold = slacks or ("-", "-")
            rows.append((mode, corner, setup, hold, own[0], own[1], idle))
            print(f"handoff timing: {mode} {corner}: setup {setup} ns, hold {hold} ns, "
                  f"block {own[0]} and {own[1]} ns, {idle} idle scan data pins, {len(found)} faults")

    with open(args.table, "w") as table:
        table.write("# pce hand-off timing: the hand-off folder and the kit's Liberty alone, in the open static\n"
                    "# timer, beside the block's own timing under the project's constraints on the same\n"
                    "# parasitics. Written by scripts/handoff/check_timing.py. Worst slack in ns.\n")
        table.write("%-8s %-6s %8s %8s %13s %12s %10s\n" % ("mode", "corner", "setup", "hold", "block_setup",
                                                          "block_hold", "idle_scd"))
        for row in rows:
            table.write("%-8s %-6s %8s %8s %13s %12s %10d\n" % row)
        for mode in args.modes.split():
            mine = [row for row in rows if row[0] == mode and row[2] != "-"]
            if mine:
                table.write("%-8s %-6s %8.3f %8.3f\n" % (mode, "worst", min(float(row[2]) for row in mine),
                                                         min(float(row[3]) for row in mine)))

    if args.self_test:
        faults += self_test(handoff, run)
    for fault in faults:
        print(f"handoff timing: FAIL {fault}")
    print("handoff timing: " + ("PASS" if not faults else f"FAIL, {len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"handoff timing: FAIL, cannot run: {error}")
        sys.exit(2)
