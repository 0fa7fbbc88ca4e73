#!/usr/bin/env python3
"""Lane boxes of a placed DEF"""

import argparse
import math
import re
import sys
from pathlib import Path

TAG = "lane_boxes"
LANES = 4
LANE_PREFIX = "u_lanes.g_lane[{}].u_lane."
# the retire chain and its gates shift results out to the retire unit, and are not lane members
RETIRE_PARTS = (".retired_value[", ".u_retire_gate.")
HELD_SIDE = 300.0
MOVABLE = ("PLACED", "FIRM")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")
# a cell that feeds lane flops through their scan inputs alone serves the chain, not the lane
SCAN_PINS = ("SCD", "SCE")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
SLOT = re.compile(r"\.g_slot\[(\d+)\]\.")


def say(text):
    print(f"{TAG}: {text}", flush=True)


class Unreadable(Exception):
    pass


def read_views(paths):
    """Cell sizes in um and output pin names, by master."""
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2 and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    if not sizes:
        raise Unreadable("no MACRO with a SIZE in the LEF files")
    if not any(outputs.values()):
        raise Unreadable("no output pin in the LEF files")
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, components as name -> (master, status, x, y) and nets as lists of (instance, pin)."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: {statement.strip()[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            components[unescape(words[1])] = (words[2], "UNPLACED", None, None)
            continue
        components[unescape(words[1])] = (words[2], placed.group(1), int(placed.group(2)) / scale,
                                           int(placed.group(3)) / scale)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no NETS section")
    nets = []
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        # drop the routing, which starts at the first plus
        head = statement.split("+", 1)[0]
        nets.append([(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    return components, nets


def lane_members(components, nets, outputs, ends=False, repeaters=True):
    """Each lane's members: its own flops and gates by name, and every cell that serves them alone. With ends,
    the ring gives only its head and tail slots. Without repeaters, buffers and delay cells are no members."""
    lanes = []
    owner = {}
    for lane in range(LANES):
        prefix = LANE_PREFIX.format(lane)
        members = {name for name in components
                   if name.startswith(prefix) and not any(part in name for part in RETIRE_PARTS)}
        if ends:
            slots = {name: int(SLOT.search(name).group(1)) for name in members if SLOT.search(name)}
            inner = set(slots.values()) - {0, max(slots.values(), default=0)}
            members = {name for name in members if slots.get(name) not in inner}
        if not members:
            raise Unreadable(f"no cell is named {prefix}*")
        lanes.append(members)
        for name in members:
            owner[name] = lane

    # the loads of every cell's outputs
    loads = {}
    for net in nets:
        drivers = [inst for inst, pin in net if inst != "PIN" and pin in outputs.get(components.get(inst, ("",))[0], ())]
        for driver in drivers:
            loads.setdefault(driver, []).extend((inst, pin) for inst, pin in net
                                                if inst != driver and pin not in SCAN_PINS)

    # absorb, until none is left, the movable cells whose every load is in one lane
    candidates = [name for name, (master, status, _, _) in components.items()
                  if name not in owner and status in MOVABLE and loads.get(name) and not SEQUENTIAL.match(master)
                  and (repeaters or not REPEATER.match(master))]
    growing = True
    while growing:
        growing = False
        rest = []
        for name in candidates:
            found = {owner.get(inst) if inst != "PIN" else None for inst, _ in loads[name]}
            if len(found) == 1 and None not in found:
                lane = found.pop()
                lanes[lane].add(name)
                owner[name] = lane
                growing = True
            else:
                rest.append(name)
        candidates = rest
    return lanes


def measure(members, components, sizes):
    centres = []
    area = 0.0
    for name in members:
        master, status, x, y = components[name]
        if x is None:
            raise Unreadable(f"{name} is not placed")
        if master not in sizes:
            raise Unreadable(f"{name} is a {master}, which no LEF file has")
        width, height = sizes[master]
        centres.append((x + width / 2, y + height / 2))
        area += width * height
    xs = sorted(x for x, _ in centres)
    ys = sorted(y for _, y in centres)
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    distances = sorted(math.hypot(x - mean_x, y - mean_y) for x, y in centres)
    return {
        "cells": len(members),
        "area": area,
        "box": (xs[0], ys[0], xs[-1], ys[-1]),
        "centre": (mean_x, mean_y),
        "farthest": distances[-1],
        "p95": distances[int(0.95 * (len(distances) - 1))],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or global-route DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--ends", action="store_true", help="count the ring's head and tail slots alone")
    parser.add_argument("--no-repeaters", action="store_true",
                        help="leave out buffers and delay cells, which the repairs put on wires into the lane")
    parser.add_argument("--side", type=float, default=HELD_SIDE, help="side of the box that holds a lane, um")
    args = parser.parse_args()

    try:
        say(f"reading {len(args.lef)} LEF files")
        sizes, outputs = read_views(args.lef)
        say(f"reading {args.def_file}")
        components, nets = read_def(args.def_file)
        say(f"{len(components)} components and {len(nets)} nets; finding each lane's members"
            + (", the ring's head and tail slots alone" if args.ends else "")
            + (", without repeaters" if args.no_repeaters else ""))
        lanes = lane_members(components, nets, outputs, args.ends, not args.no_repeaters)
        results = [measure(members, components, sizes) for members in lanes]
    except (Unreadable, OSError) as error:
        say(f"error: {error}")
        return 2

    print(f"{'lane':>4} {'cells':>6} {'area um2':>9} {'box x0, y0 to x1, y1 um':>30} {'w x h um':>15} "
          f"{'centre um':>16} {'farthest':>9} {'95%':>7}  held")
    held = 0
    for lane, result in enumerate(results):
        x0, y0, x1, y1 = result["box"]
        width = x1 - x0
        height = y1 - y0
        fits = width <= args.side and height <= args.side
        held += fits
        print(f"{lane:>4} {result['cells']:>6} {result['area']:>9.0f} "
              f"{f'{x0:.0f}, {y0:.0f} to {x1:.0f}, {y1:.0f}':>30} {f'{width:.0f} x {height:.0f}':>15} "
              f"{'{:.0f}, {:.0f}'.format(*result['centre']):>16} {result['farthest']:>9.0f} {result['p95']:>7.0f}  "
              f"{'yes' if fits else 'no'}")
    say(f"{held} of {LANES} lanes within {args.side:.0f} x {args.side:.0f} um")
    return 0 if held == LANES else 1


if __name__ == "__main__":
    sys.exit(main())
