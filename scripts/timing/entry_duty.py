#!/usr/bin/env python3
"""Duty-cycle distortion of the clock entry from an SDF of the routed netlist.

Follows clk_wide from its pin through the entry's four NAND2 stages, past the
source merge's output (the mux output that the switching record probes) to the
core merge's output (the tree root that it probes) and on through the root
buffer, taking each stage's input pin from the netlist. For each stage
it prints the SDF's rise and fall delays of the arc that the clock takes and
of the wire in front of it, then the sum of the path that a rising pin edge
takes and of the one that a falling edge takes. The high phase at a point grows
by (falling path - rising path) and the low phase shrinks by as much; with
clk_wide 4.166 ns high and 4.167 ns low, the phases there follow. The SDF's
largest value of each triple is taken, as the timed runs annotate it, and the
sums are also given with each delay rounded to whole picoseconds, as the
simulator keeps them: a phase of 4.165 ns reads 4.16 ns at 10 ps, so the high
phase may grow by 0 or 1 ps there and by nothing less or more.

Usage: entry_duty.py --netlist pce.v --sdf pce_slow.sdf [--sdf pce_fast.sdf ...]
"""

import argparse
import re
import sys

STAGES = [
    "u_clock_entry.u_wide_gate.u_cell",
    "u_clock_entry.u_source_merge.u_cell",
    "u_clock_entry.u_core_functional.u_cell",
    "u_clock_entry.u_core_merge.u_cell",
]
ROOT = "u_clock_entry.u_core_root.u_cell"
HIGH, LOW = 4.166, 4.167


def instance_pins(netlist, names):
    """The pin-to-net map of each named instance in a flat netlist."""
    text = open(netlist).read()
    pins = {}
    for name in names:
        escaped = "\\" + name + " "
        at = text.find(escaped + " (")
        if at < 0:
            at = text.find(escaped + "(")
        if at < 0:
            sys.exit(f"entry_duty: no instance {name} in {netlist}")
        body = text[at:text.index(");", at)]
        pins[name] = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
    return pins


def chain(netlist):
    """(instance, input pin, output pin) from the pin clk_wide to the root buffer's output."""
    pins = instance_pins(netlist, STAGES + [ROOT])
    steps = []
    net = "clk_wide"
    for name in STAGES + [ROOT]:
        found = [pin for pin, pin_net in pins[name].items() if pin_net.strip() == net and pin not in ("Y", "X")]
        if len(found) != 1:
            sys.exit(f"entry_duty: {name} takes net {net} on {found}, not on one pin")
        output = "X" if name == ROOT else "Y"
        steps.append((name, found[0], output))
        net = pins[name][output].strip()
    return steps


def sdf_values(path):
    """IOPATH and INTERCONNECT delays (rise, fall) of the entry's cells, by instance and pins."""
    text = open(path).read()
    iopaths = {}
    for block in text.split("(CELL\n")[1:]:
        found = re.search(r'\(INSTANCE ([^)]*)\)', block)
        if not found:
            continue
        name = found.group(1).replace("\\", "").strip()
        if not name.startswith("u_clock_entry."):
            continue
        for source, sink, rise, fall in re.findall(r"\(IOPATH (\S+) (\S+) \(([\d.:]*)\) \(([\d.:]*)\)\)", block):
            iopaths[(name, source, sink)] = (first(rise), first(fall))
    wires = {}
    for source, sink, rise, fall in re.findall(r"\(INTERCONNECT (\S+) (\S+) \(([\d.:]*)\) \(([\d.:]*)\)\)", text):
        wires[sink.replace("\\", "")] = (first(rise), first(fall))
    return iopaths, wires


def first(triple):
    """The largest value of an SDF triple, which the timed runs annotate, or None where the SDF gives none."""
    values = [float(value) for value in triple.split(":") if value] if triple else []
    return max(values) if values else None


def picoseconds(delay):
    """A delay in ns as the simulator keeps it, rounded to whole picoseconds."""
    return int(delay * 1000 + 0.5)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True, action="append")
    arguments = parser.parse_args()
    steps = chain(arguments.netlist)
    for sdf in arguments.sdf:
        iopaths, wires = sdf_values(sdf)
        print(f"SDF {sdf}")
        print(f"{'stage':42} {'pin':3} {'wire rise':>9} {'wire fall':>9} {'cell rise':>9} {'cell fall':>9}  (ns)")
        # edge direction at each stage's input for a rising pin edge: rise, fall, rise, fall, rise
        rising = falling = 0.0
        # the simulator keeps each delay in whole picoseconds
        rising_ps = falling_ps = 0
        for index, (name, pin, output) in enumerate(steps):
            wire = wires.get(f"{name}.{pin}")
            cell = iopaths.get((name, pin, output))
            if wire is None or cell is None or None in wire + cell:
                sys.exit(f"entry_duty: {sdf} has no {'wire' if wire is None else 'arc'} for {name}.{pin}")
            print(f"{name:42} {pin:3} {wire[0]:9.4f} {wire[1]:9.4f} {cell[0]:9.4f} {cell[1]:9.4f}")
            inverting = output == "Y"
            input_rises = index % 2 == 0
            rising += wire[0] if input_rises else wire[1]
            falling += wire[1] if input_rises else wire[0]
            rising_ps += picoseconds(wire[0] if input_rises else wire[1])
            falling_ps += picoseconds(wire[1] if input_rises else wire[0])
            out_rises = input_rises != inverting
            rising += cell[0] if out_rises else cell[1]
            falling += cell[1] if out_rises else cell[0]
            rising_ps += picoseconds(cell[0] if out_rises else cell[1])
            falling_ps += picoseconds(cell[1] if out_rises else cell[0])
            if index == 1:
                grow = (falling - rising) * 1000
                print(f"  mux output (source merge output): high phase {grow:+.1f} ps -> "
                      f"{HIGH + grow / 1000:.4f} ns high, {LOW - grow / 1000:.4f} ns low; "
                      f"in whole picoseconds {falling_ps - rising_ps:+d} ps")
            if index == len(STAGES) - 1:
                grow = (falling - rising) * 1000
                print(f"  tree root (core merge output): high phase {grow:+.1f} ps -> "
                      f"{HIGH + grow / 1000:.4f} ns high, {LOW - grow / 1000:.4f} ns low; "
                      f"in whole picoseconds {falling_ps - rising_ps:+d} ps")
        grow = (falling - rising) * 1000
        print(f"  root buffer output: high phase {grow:+.1f} ps -> {HIGH + grow / 1000:.4f} ns high, "
              f"{LOW - grow / 1000:.4f} ns low")


if __name__ == "__main__":
    main()
