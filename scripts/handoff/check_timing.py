#!/usr/bin/env python3
"""Timing of the hand-off as the chip team reads it: each mode at the slow and the fast corner.

Runs scripts/handoff/time_handoff.tcl in OpenROAD's open static timer (sta), one session per mode and corner,
with the hand-off folder and the kit's Liberty alone. A run fails on any line of its log that it does not
know, which takes in every warning and error of the timer (an SDC object that is not found among them), on
an unconstrained endpoint, on a register pin that several clocks reach, and on a session that ends badly or prints no slack. The worst slacks go to a
table beside the block's own timing under the project's constraints, which the constraints' generator logs
on the same parasitics, over all and for each port group (scripts/handoff/port_groups.tcl). A run also fails
where a port group's chip-side setup or hold slack exceeds the block's own: the hand-off may time a port
tighter than the block does, never looser. The worst slack over all paths is listed, not judged, since paths
between the block's registers differ between two timers by a fraction of a picosecond either way.
With --period every SDC file of the folder must create clk_wide at the grade's period, so that a hand-off is
never timed or handed over at the other grade's.
With --self-test the check also plants the PREC gate's clock arc left enabled in WIDE, an SDC line that names no object, an input without its delays, and
port delays counted from the mean clock arrival at the registers (as the hand-off wrote them before), and
fails unless it finds all four; with --period it also plants the other grade's period.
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
SEVERAL_CLOCKS = re.compile(r"handoff timing: several clocks (\S+)$")
SLACK = re.compile(r"handoff timing: (\w+) (\w+) setup (-?[\d.]+|INF) hold (-?[\d.]+|INF)$")
GROUP = re.compile(r"handoff timing: (\w+) (\w+) group (\S+) setup (-?[\d.]+|INF) hold (-?[\d.]+|INF)$")
BLOCK = re.compile(r"handoff constraints (\w+) (\w+): block timing setup (-?[\d.]+) ns hold (-?[\d.]+) ns$")
BLOCK_GROUP = re.compile(r"handoff constraints (\w+) (\w+): block group (\S+) setup (-?[\d.]+|INF) "
                         r"hold (-?[\d.]+|INF)$")
# the SDC's reference arrivals and the budget above each port delay, as flow/pce/handoff_constraints.tcl writes them
REFERENCE = re.compile(r"#   (\w+) +early (-?[\d.]+) +late (-?[\d.]+) +\(mean at the registers (-?[\d.]+)\)")
BUDGET = re.compile(r"# (-?[\d.]+) ns outside the block, (plus|less) the (early|late) arrival of (\w+) ")
DELAY = re.compile(r"(set_(?:input|output)_delay -clock (\w+) -(?:max|min) )(-?[\d.]+)( .*)$")
WIDE_CLOCK = re.compile(r"create_clock -name clk_wide -period (\S+) ")
ALL = "all"
GRADE_PERIODS = ("8.333", "6.944")


class CheckError(Exception):
    """A run that cannot be judged."""


def sdc_path(constraints, mode, corner):
    return constraints / f"pce_{mode.lower()}_{corner}.sdc"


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
    """Faults of one session's log, the slacks it printed, its port groups' slacks and the number of idle
    scan data pins."""
    faults = []
    slacks = None
    groups = {}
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
        found = SEVERAL_CLOCKS.match(line)
        if found:
            faults.append(f"{mode} {corner}: several clocks reach {found.group(1)}")
            continue
        found = SLACK.match(line)
        if found and (found.group(1), found.group(2)) == (mode, corner) and slacks is None:
            slacks = (found.group(3), found.group(4))
            continue
        found = GROUP.match(line)
        if found and (found.group(1), found.group(2)) == (mode, corner) and found.group(3) not in groups:
            groups[found.group(3)] = (found.group(4), found.group(5))
            continue
        faults.append(f"{mode} {corner}: {line.strip()}")
    if slacks is None:
        faults.append(f"{mode} {corner}: the timer printed no slack")
    elif "INF" in slacks:
        faults.append(f"{mode} {corner}: no path is timed (slack {slacks})")
    if ALL not in groups:
        faults.append(f"{mode} {corner}: the timer printed no slack of the port groups")
    return faults, slacks, groups, idle


def period_faults(text, period, name):
    """Faults where an SDC file does not create clk_wide exactly once at the grade's period."""
    found = WIDE_CLOCK.findall(text)
    if len(found) != 1:
        return [f"{name}: {len(found)} create_clock commands of clk_wide, expected 1"]
    if float(found[0]) != float(period):
        return [f"{name}: clk_wide's period is {found[0]} ns, not the grade's {period} ns"]
    return []


def number(word):
    """A slack word as a number; INF, no constrained path, counts as the most slack."""
    return float("inf") if word == "INF" else float(word)


def compare_groups(chip, block, mode, corner):
    """Faults where a port group's chip-side slack exceeds the block's own, or the groups differ."""
    faults = []
    for label in sorted(set(chip) | set(block)):
        if label == ALL:
            continue
        if label not in block:
            faults.append(f"{mode} {corner}: port group {label} is in the hand-off's SDC, not in the block's timing")
            continue
        if label not in chip:
            faults.append(f"{mode} {corner}: port group {label} of the block's timing is not timed chip-side")
            continue
        for index, check in enumerate(("setup", "hold")):
            if number(chip[label][index]) > number(block[label][index]):
                faults.append(f"{mode} {corner}: port group {label} reads {check} slack {chip[label][index]} ns "
                              f"chip-side, more than the block's {block[label][index]} ns")
    return faults


def block_timing(run):
    """The block's slacks under the project's constraints, over all and for each port group, from the
    constraint generator's logs."""
    found = {}
    groups = {}
    for log in sorted(run.glob("constraints_*.log")):
        for line in log.read_text().splitlines():
            match = BLOCK.match(line)
            if match:
                found[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
            match = BLOCK_GROUP.match(line)
            if match:
                groups.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = (match.group(4),
                                                                                           match.group(5))
    return found, groups


def mean_arrival_sdc(text):
    """The SDC with each port delay counted from the mean clock arrival at the registers, the budget plus the
    mean for an input and less it for an output, as the hand-off wrote its port delays before."""
    means = {}
    for line in text.splitlines():
        found = REFERENCE.match(line)
        if found:
            means[found.group(1)] = float(found.group(4))
    lines = []
    budget = None
    changed = 0
    for line in text.splitlines():
        found = DELAY.match(line)
        if found and budget is not None and budget[3] == found.group(2) and budget[3] in means:
            delay = float(budget[0]) + (means[budget[3]] if budget[1] == "plus" else -means[budget[3]])
            line = f"{found.group(1)}{delay:.4f}{found.group(4)}"
            changed += 1
        budget = None
        found = BUDGET.match(line)
        if found:
            budget = found.groups()
        lines.append(line)
    if not changed:
        raise CheckError("the WIDE slow SDC has no port delay under a budget comment to count from the mean")
    return "\n".join(lines) + "\n"


def self_test(handoff, constraints, run, block_groups, period):
    """Plant an SDC line that names no object, an input without delays, port delays counted from the mean
    arrival and the PREC gate's clock arc left enabled in WIDE, and with a period the other grade's; each must
    fail."""
    misses = []
    folder = run / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    text = sdc_path(constraints, "WIDE", "slow").read_text()
    if period:
        other = next(value for value in GRADE_PERIODS if value != period)
        planted = WIDE_CLOCK.sub(f"create_clock -name clk_wide -period {other} ", text)
        faults = period_faults(planted, period, "plant")
        print(f"handoff timing: self-test, clk_wide at {other} ns: {len(faults)} faults"
              + (f", first: {faults[0]}" if faults else ""))
        if not faults:
            misses.append(f"self-test: clk_wide at {other} ns went unnoticed")
    plants = {
        "an SDC line that names no object":
            text + "set_false_path -from [get_ports smp_no_such_port]\n",
        "inputs without their delays":
            "\n".join(line for line in text.splitlines()
                      if not (line.startswith("set_input_delay") and "smp_valid" in line)) + "\n",
        "port delays counted from the mean arrival":
            mean_arrival_sdc(text),
        "clk_prec let through the PREC gate's clock arc":
            "\n".join(line for line in text.splitlines()
                      if not (line.startswith("set_disable_timing") and "u_prec_gate" in line)) + "\n",
    }
    for index, (what, planted) in enumerate(plants.items()):
        sdc = folder / f"plant_{index}.sdc"
        sdc.write_text(planted)
        lines, code = run_session(handoff, "WIDE", "slow", sdc, folder / f"plant_{index}.log",
                                  folder / f"plant_{index}.paths.rpt")
        faults, _, groups, _ = judge(lines, code, "WIDE", "slow")
        faults += compare_groups(groups, block_groups.get(("WIDE", "slow"), {}), "WIDE", "slow")
        print(f"handoff timing: self-test, {what}: {len(faults)} faults"
              + (f", first: {faults[0]}" if faults else ""))
        if not faults:
            misses.append(f"self-test: {what} went unnoticed")
    return misses


def write_table(path, modes, rows, group_rows, period):
    """timing.txt: the worst slacks of each mode and corner, then each port group's beside the block's."""
    with open(path, "w") as table:
        table.write("# pce hand-off timing: the hand-off folder and the kit's Liberty alone, in the open static\n"
                    "# timer, beside the block's own timing under the project's constraints on the same\n"
                    "# parasitics. Written by scripts/handoff/check_timing.py. Worst slack in ns.\n")
        if period:
            table.write(f"# clk_wide {period} ns in every SDC file of the folder\n")
        table.write("%-8s %-6s %8s %8s %13s %12s %10s\n" % ("mode", "corner", "setup", "hold", "block_setup",
                                                          "block_hold", "idle_scd"))
        for row in rows:
            table.write("%-8s %-6s %8s %8s %13s %12s %10d\n" % row)
        for mode in modes:
            mine = [row for row in rows if row[0] == mode and row[2] != "-"]
            if mine:
                table.write("%-8s %-6s %8.3f %8.3f\n" % (mode, "worst", min(float(row[2]) for row in mine),
                                                         min(float(row[3]) for row in mine)))
        table.write("\n# Port groups: the worst slack of the paths from a group's inputs or to its outputs, chip-side\n"
                    "# from the hand-off's SDC and in the block's own timing, and chip-side less block (a group\n"
                    "# passes at 0 or less); 'all' is every path, listed and not judged.\n")
        table.write("%-8s %-6s %-15s %9s %9s %8s %9s %9s %8s\n" % ("mode", "corner", "group", "setup", "block",
                                                                  "diff", "hold", "block", "diff"))
        for mode, corner, label, chip, block in group_rows:
            cells = []
            for index in range(2):
                mine, theirs = chip[index], block[index]
                diff = ("-" if "-" in (mine, theirs) or "INF" in (mine, theirs)
                        else "%+.4f" % (float(mine) - float(theirs)))
                cells += [mine, theirs, diff]
            table.write("%-8s %-6s %-15s %9s %9s %8s %9s %9s %8s\n" % (mode, corner, label, *cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--constraints", help="time the SDC files of this folder instead of the hand-off's own "
                        "constraints/ (the block's figures still come from the hand-off's logs)")
    parser.add_argument("--logs", help="folder for the sessions' logs, by default the hand-off's run/")
    parser.add_argument("--modes", default="WIDE PREC SHIFT CAPTURE")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--table", required=True, help="table of the worst slacks to write")
    parser.add_argument("--period", choices=GRADE_PERIODS, help="clk_wide's period of the grade that every SDC file "
                        "must hold, in ns")
    parser.add_argument("--self-test", action="store_true", help="also plant four faults and require each found")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    constraints = Path(args.constraints) if args.constraints else handoff / "constraints"
    run = handoff / "run"
    logs = Path(args.logs) if args.logs else run
    logs.mkdir(parents=True, exist_ok=True)
    faults = []
    rows = []
    group_rows = []
    block, block_groups = block_timing(run)
    modes = args.modes.split()
    if args.period:
        sdc_files = sorted(constraints.glob("pce_*.sdc"))
        if not sdc_files:
            raise CheckError(f"{constraints} holds no SDC file")
        for sdc in sdc_files:
            faults += period_faults(sdc.read_text(), args.period, sdc.name)
        print(f"handoff timing: clk_wide's period in {len(sdc_files)} SDC files against the grade's {args.period} ns, "
              f"{len(faults)} faults")
    for mode in modes:
        for corner in args.corners.split():
            sdc = sdc_path(constraints, mode, corner)
            if not sdc.is_file():
                raise CheckError(f"{sdc} is missing")
            lines, code = run_session(handoff, mode, corner, sdc, logs / f"timing_{mode}_{corner}.log",
                                      logs / f"timing_{mode}_{corner}.paths.rpt")
            found, slacks, groups, idle = judge(lines, code, mode, corner)
            if (mode, corner) not in block or (mode, corner) not in block_groups:
                found.append(f"{mode} {corner}: the constraint generator's log gives no block timing")
            own_groups = block_groups.get((mode, corner), {})
            found += compare_groups(groups, own_groups, mode, corner)
            faults += found
            own = block.get((mode, corner), ("-", "-"))
            setup, hold = slacks or ("-", "-")
            rows.append((mode, corner, setup, hold, own[0], own[1], idle))
            for label in list(own_groups) + [label for label in groups if label not in own_groups]:
                group_rows.append((mode, corner, label, groups.get(label, ("-", "-")),
                                   own_groups.get(label, ("-", "-"))))
            print(f"handoff timing: {mode} {corner}: setup {setup} ns, hold {hold} ns, "
                  f"block {own[0]} and {own[1]} ns, {len(groups)} groups, {idle} idle scan data pins, "
                  f"{len(found)} faults")

    write_table(args.table, modes, rows, group_rows, args.period)

    if args.self_test:
        faults += self_test(handoff, constraints, logs, block_groups, args.period)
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
