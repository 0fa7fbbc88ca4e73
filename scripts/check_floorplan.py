#!/usr/bin/env python3
"""Floorplan and scan check of the pce layout."""

import argparse
import copy
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the specification's targets; the long-delay derivative's outline is its own, inside its die area goal
DIE_WIDTH = 2072.64
DIE_HEIGHT = 1292.76
DIE_AREA_GOAL = None
UTILIZATION = 0.52
UTILIZATION_SPREAD = 0.0025
PENDING_KEY = "pce-outline"
PENDING_FILE = os.path.join(ROOT, "signoff", "pending")
CORE_MARGIN_X = 10.56
CORE_MARGIN_Y = 11.34
WEST_BAND = 150.0
CHANNELS = {("u_delay0", "u_delay1"): 150.0, ("u_queue0", "u_queue1"): 120.0}
LONG_TARGETS = {"DIE_WIDTH": 2352.48, "DIE_HEIGHT": 1470.42, "DIE_AREA_GOAL": (3.36e6, 3.46e6),
                "PENDING_KEY": "long-outline",
                "CHANNELS": {("u_delay0", "u_delay1"): 150.0, ("u_queue0", "u_queue1"): 150.0}}
ASPECT = 1.6
ASPECT_SPREAD = 0.01
CHANNEL_SPREAD = 10.0
CHAINS = 8
CHAIN_SPREAD = 0.15
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]
MACROS = {"u_delay0": "N", "u_delay1": "FS", "u_queue0": "N", "u_queue1": "FS", "u_delay2": "FS", "u_sine": "FS"}
ROW_HEIGHT = 3.78
WEST_MEMBERS = ["u_capture.", "u_range."]
SOUTH_PORTS = ["clk_wide", "clk_prec", "clk_fab", "scan_clk", "rst_core_n", "rst_fab_n",
               "mode_prec", "test_mode", "scan_en", "scan_in", "scan_out"]
SPARE_PATTERN = re.compile(r"spare_")
ENTRY_PREFIX = "u_clock_entry."
REVISION_PREFIX = "u_config.u_revision."
ENTRY_SCRIPT = os.path.join(ROOT, "flow", "pce", "entry.tcl")


class Layout:
    """What a DEF holds that the checks need, in microns."""

    def __init__(self, path, sizes):
        self.path = path
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        self.row_orients = {}
        self.site = None
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
            self.row_orients[int(y)] = (int(x), orient)
            self.site = int(step) / self.dbu
        self.cells = {}
        body = section(text, "COMPONENTS")
        for entry in body.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            width, height = sizes.get(master, (0.0, 0.0))
            cell = {"master": master, "width": width, "height": height, "status": None}
            if place:
                cell.update(status=place.group(1), x=int(place.group(2)) / self.dbu,
                            y=int(place.group(3)) / self.dbu, orient=place.group(4))
                if place.group(4) in ("E", "W", "FE", "FW"):
                    cell["width"], cell["height"] = height, width
            self.cells[plain(name)] = cell
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, net, rest = found.groups()
            layers = re.findall(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            pin = {"net": plain(net), "layers": layers}
            if place:
                pin.update(x=int(place.group(1)) / self.dbu, y=int(place.group(2)) / self.dbu)
            self.pins[plain(name)] = pin
        self.nets = {}
        self.signal_layers = set()
        for entry in section(text, "NETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, rest = found.groups()
            head = rest.split("+")[0]
            self.nets[plain(name)] = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                      if not re.match(r"-?\d+$", a) and a != "*"]
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", rest))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section(text, "SPECIALNETS")))
        self.via_layers = {layer for group in re.findall(r"LAYERS (\w+) (\w+) (\w+)", section(text, "VIAS"))
                           for layer in group}
        self.groups = {}
        for entry in section(text, "GROUPS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                self.groups[found.group(1)] = {plain(name) for name in found.group(2).split("+")[0].split()}
        self.blockages = [[int(v) / self.dbu for v in box] for box in re.findall(
            r"^\s*-\s+PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"), re.M)]
        self.regions = {}
        for name, boxes in re.findall(r"^\s*-\s+(\S+)((?:\s*\( -?\d+ -?\d+ \)\s*\( -?\d+ -?\d+ \))+)",
                                      section(text, "REGIONS"), re.M):
            self.regions[name] = [[int(v) / self.dbu for v in box]
                                  for box in re.findall(r"\( (-?\d+) (-?\d+) \)\s*\( (-?\d+) (-?\d+) \)", boxes)]

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[0] + r[2] for r in self.rows), max(r[1] for r in self.rows) + ROW_HEIGHT)

    def macro(self, prefix):
        names = [n for n, c in self.cells.items() if n.startswith(prefix + ".") and c["master"].startswith("RM_IHPSG13_")]
        return self.cells[names[0]] if len(names) == 1 else None



def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def plain(name):
    return name.replace("\\", "")


def lef_sizes():
    sizes = {}
    folders = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    folders += glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    for path in folders:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def settings(variant):
    values = {}
    files = ["setup.tcl"] + (["setup_long.tcl"] if variant == "long" else [])
    for name in files:
        for line in open(os.path.join(ROOT, "flow", "pce", name)):
            found = re.match(r"set (\w+) (.+)$", line.strip())
            if found and not found.group(2).endswith("{"):
                values[found.group(1)] = found.group(2).strip("{}")
    return values


# each check returns a list of faults

def check_settings(values):
    faults = []
    expect = {"die_width": DIE_WIDTH, "die_height": DIE_HEIGHT, "core_margin_x": CORE_MARGIN_X,
              "core_margin_y": CORE_MARGIN_Y, "west_band_width": WEST_BAND,
              "delay_channel": CHANNELS[("u_delay0", "u_delay1")], "macro_channel": CHANNELS[("u_queue0", "u_queue1")],
              "scan_chains": CHAINS}
    for key, want in expect.items():
        if key not in values or abs(float(values[key]) - want) > 1e-9:
            faults.append("setting %s is %s, not %s" % (key, values.get(key), want))
    width, height = float(values.get("die_width", 0)), float(values.get("die_height", 1))
    if DIE_AREA_GOAL and not DIE_AREA_GOAL[0] <= width * height <= DIE_AREA_GOAL[1]:
        faults.append("die of %.0f um2 lies outside the goal of %.0f to %.0f um2" % (width * height, *DIE_AREA_GOAL))
    if DIE_AREA_GOAL and abs(width / height - ASPECT) > ASPECT_SPREAD * ASPECT:
        faults.append("die is %.3f:1, not %.1f:1" % (width / height, ASPECT))
    if float(values.get("scan_balance", 1)) > CHAIN_SPREAD:
        faults.append("setting scan_balance allows more than %d%%" % (100 * CHAIN_SPREAD))
    top = values.get("signal_layers", "").split("-")[-1]
    if top not in SIGNAL_LAYERS:
        faults.append("signal layers %s reach above %s" % (values.get("signal_layers"), TOP_SIGNAL_LAYER))
    if values.get("west_pins") != "smp_*" or values.get("east_pins") != "pkt_*":
        faults.append("pin sides are set otherwise than smp_* west and pkt_* east")
    return faults


def check_outline(layout, notes=None):
    faults = []

    # compare the die and the core to the database unit
    def units(box):
        return tuple(round(v * layout.dbu) for v in box)

    die = units(layout.die)
    want = units((0.0, 0.0, DIE_WIDTH, DIE_HEIGHT))
    if die != want:
        faults.append("die is %s, not %s (database units)" % (die, want))
    if not layout.rows:
        faults.append("the floorplan has no rows")
        return faults
    core = units(layout.core())
    want = units((CORE_MARGIN_X, CORE_MARGIN_Y, DIE_WIDTH - CORE_MARGIN_X, DIE_HEIGHT - CORE_MARGIN_Y))
    if core != want:
        faults.append("rows span %s, not %s (database units)" % (core, want))

    missing = [m for m, c in layout.cells.items() if not c["width"]]
    if missing:
        faults.append("%d cells of unknown size, such as %s" % (len(missing), missing[0]))
    return faults


def check_utilization(layout, notes=None, opened=None):
    """Standard cells, spare cells and SRAMs over the core, against the target. Where the part's pending row
    lists the miss, opened is a list, which takes the miss in place of the faults."""
    if not layout.rows:
        return ["the floorplan has no rows"]
    x0, y0, x1, y1 = layout.core()
    core = (x1 - x0) * (y1 - y0)
    areas = {"cells": 0.0, "spares": 0.0, "srams": 0.0}
    for name, cell in layout.cells.items():
        if cell["master"].startswith("RM_IHPSG13_"):
            kind = "srams"
        elif SPARE_PATTERN.match(name):
            kind = "spares"
        else:
            kind = "cells"
        areas[kind] += cell["width"] * cell["height"]
    utilization = sum(areas.values()) / core
    if notes is not None:
        notes.append("utilization at the floorplan %.2f%%: %s um2 of standard cells, %s of spares and %s of SRAMs "
                     "over a %s um2 core" % (100 * utilization, *("{:,.0f}".format(areas[k]) for k in areas),
                                             "{:,.0f}".format(core)))
    if abs(utilization - UTILIZATION) < UTILIZATION_SPREAD:
        return [] if opened is None else ["pending row %s stands, but utilization meets the target" % PENDING_KEY]
    miss = ("utilization %.2f%% misses the target of %.0f%% by %+.2f points (the tolerance is %.2f)"
            % (100 * utilization, 100 * UTILIZATION, 100 * (utilization - UTILIZATION), 100 * UTILIZATION_SPREAD))
    if opened is None:
        return [miss]
    opened.append(miss)
    return []


def pending_keys(path):
    keys = set()
    for line in open(path):
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def check_macros(layout, values, legal=True):
    faults = []
    x0, y0, x1, y1 = layout.core()
    box = {}
    for prefix, orient in MACROS.items():
        cell = layout.macro(prefix)
        if cell is None or cell["status"] is None:
            faults.append("macro %s is missing or unplaced" % prefix)
            continue
        if cell["orient"] != orient:
            faults.append("macro %s is %s, not %s" % (prefix, cell["orient"], orient))
        box[prefix] = (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"])
    if len(box) != len(MACROS):
        return faults
    mid = (x0 + x1) / 2
    for prefix in ("u_delay0", "u_queue0"):
        if y1 - box[prefix][3] > ROW_HEIGHT:
            faults.append("macro %s does not sit on the north edge" % prefix)
    for prefix in ("u_delay2", "u_sine"):
        if box[prefix][1] - y0 > ROW_HEIGHT:
            faults.append("macro %s does not sit on the south edge" % prefix)
    for (upper, lower), want in CHANNELS.items():
        channel = box[upper][1] - box[lower][3]
        if abs(channel - want) > CHANNEL_SPREAD:
            faults.append("channel between %s and %s is %.1f um, not about %.0f" % (upper, lower, channel, want))
    for prefix in ("u_delay0", "u_delay1", "u_delay2"):
        if box[prefix][0] < x0 + WEST_BAND or box[prefix][0] > mid:
            faults.append("macro %s is not in the west half beside the capture band" % prefix)
    for prefix in ("u_queue0", "u_queue1"):
        if box[prefix][2] < mid:
            faults.append("macro %s is not in the east half" % prefix)
    if box["u_sine"][0] < box["u_delay2"][2]:
        faults.append("u_sine is not east of u_delay2")
    halo = float(values.get("macro_halo", 0))
    names = list(box)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(box[a], box[b]):
                faults.append("macros %s and %s overlap" % (a, b))
    # global placement leaves cells across macro edges, which legal rows then clear
    if not legal:
        return faults
    for name, cell in layout.cells.items():
        if cell["status"] is None or cell["master"].startswith("RM_IHPSG13_") or not cell["width"]:
            continue
        cbox = (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"])
        for prefix, mbox in box.items():
            grown = (mbox[0] - halo + 0.01, mbox[1] - halo + 0.01, mbox[2] + halo - 0.01, mbox[3] + halo - 0.01)
            if overlap(cbox, grown):
                faults.append("cell %s lies in the keep-out of %s" % (name, prefix))
                break
    return faults


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_band(layout):
    faults = []
    x0 = layout.core()[0]
    members = [(n, c) for n, c in layout.cells.items() if any(n.startswith(p) for p in WEST_MEMBERS)]
    if not members:
        faults.append("no capture or range cells found")
    for name, cell in members:
        if cell["status"] is None or cell["x"] + cell["width"] > x0 + WEST_BAND + 0.01:
            faults.append("cell %s lies outside the %.0f um west band" % (name, WEST_BAND))
    outputs = [c for n, c in layout.cells.items() if n.startswith("u_range.smp_range")]
    if not outputs:
        faults.append("no smp_range output flops found")
    return faults


def entry_box(layout):
    """The box of the clock entry's rows in entry.tcl, over the cells that it lists."""
    sys.path.insert(0, os.path.join(ROOT, "scripts", "layout"))
    from entry_compare import Unreadable, entry_rows
    try:
        rows = entry_rows(ENTRY_SCRIPT)
    except Unreadable as error:
        return None, str(error)
    names = [name for row in rows for name, _ in row]
    cells = [layout.cells.get(name) for name in names]
    if any(cell is None or cell["status"] is None for cell in cells):
        return None, "a cell of the clock entry's rows is missing or unplaced"
    y0 = layout.core()[1]
    return (min(c["x"] for c in cells), y0, max(c["x"] + c["width"] for c in cells), y0 + len(rows) * ROW_HEIGHT), None


def read_flops(layout):
    """Flops that an SRAM output loads, straight or through buffers and inverters."""
    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net
    masters = {name: cell["master"] for name, cell in layout.cells.items()}
    nets = [net for net, terms in layout.nets.items()
            if any(masters.get(inst, "").startswith("RM_IHPSG13_") and "_DOUT" in pin for inst, pin in terms)]
    seen = set()
    found = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets[net]:
            master = masters.get(inst, "")
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                nets += [net_of[(inst, out)] for out in ("X", "Y") if (inst, out) in net_of]
            elif re.match(r"sg13g2_s?df", master) and pin == "D":
                found.add(inst)
    return found


def check_fixed(layout, values, notes=None, held=None):
    """Fixed cells are the SRAMs, the clock entry, the revision pairs and the spare clusters, each spare on the rows and
    clear of keep-outs, and where the settings hold them at their pins the flops that SRAM outputs load."""
    faults = []
    if held is None:
        held = read_flops(layout) if values.get("read_flops_at_pins") == "1" else set()
    halo = float(values.get("macro_halo", 0))
    macros = {}
    for prefix in MACROS:
        cell = layout.macro(prefix)
        if cell and cell["status"]:
            macros[prefix] = (cell["x"] - halo, cell["y"] - halo, cell["x"] + cell["width"] + halo,
                              cell["y"] + cell["height"] + halo)
    entry, reason = entry_box(layout)
    if entry is None:
        return ["the clock entry's rows cannot be found: %s" % reason]
    band = layout.groups.get("west_band", set())
    x0, y0, x1, y1 = layout.core()
    others = []
    spares = []
    for name, cell in layout.cells.items():
        fixed = cell["status"] in ("FIXED", "FIRM", "COVER")
        if not SPARE_PATTERN.match(name):
            if (fixed and not cell["master"].startswith("RM_IHPSG13_") and not name.startswith((ENTRY_PREFIX, REVISION_PREFIX))
                    and name not in held):
                faults.append("cell %s (%s) is fixed and is no SRAM, clock entry, revision or spare cell"
                              % (name, cell["master"]))
            if fixed:
                others.append((name, box_of(cell)))
            continue
        if not fixed:
            faults.append("spare cell %s is %s, not fixed" % (name, (cell["status"] or "unplaced").lower()))
            continue
        box = box_of(cell)
        spares.append((name, box))
        if name in band:
            faults.append("spare cell %s is a member of the west band" % name)
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            faults.append("spare cell %s lies outside the core" % name)
        row = layout.row_orients.get(round(cell["y"] * layout.dbu))
        if row is None:
            faults.append("spare cell %s stands on no row" % name)
        elif row[1] != cell["orient"] or round(cell["x"] * layout.dbu - row[0]) % round(layout.site * layout.dbu):
            faults.append("spare cell %s is off its row's sites or orientation" % name)
        for prefix, keepout in macros.items():
            if overlap(box, shrunk(keepout)):
                faults.append("spare cell %s lies in the keep-out of %s" % (name, prefix))
        if any(overlap(box, shrunk(blockage)) for blockage in layout.blockages):
            faults.append("spare cell %s lies in a placement blockage" % name)
        if overlap(box, shrunk(entry)):
            faults.append("spare cell %s lies in the clock entry's rows" % name)

    # fixed cells over each other, row by row
    by_row = {}
    for name, box in spares + others:
        for y in range(int(box[1] // ROW_HEIGHT), int(box[3] // ROW_HEIGHT) + 1):
            by_row.setdefault(y, []).append((box, name))
    clashes = set()
    for items in by_row.values():
        items.sort()
        for i, (box, name) in enumerate(items):
            for other, other_name in items[i + 1:]:
                if other[0] >= box[2] - 1e-6:
                    break
                if overlap(shrunk(box), shrunk(other)) and (SPARE_PATTERN.match(name) or SPARE_PATTERN.match(other_name)):
                    clashes.add(tuple(sorted((name, other_name))))
    faults += ["spare cell %s overlaps %s" % pair for pair in sorted(clashes)]
    if notes is not None:
        clusters = {re.match(r"(spare_[^_]+)", name).group(1) for name, _ in spares}
        notes.append("%d spare cells in %d clusters" % (len(spares), len(clusters)))
    return faults


def free_place(layout, values):
    """A place on the rows, from the core's middle height up, where a fixed inverter meets every rule; or None."""
    x0, y0, x1, y1 = layout.core()
    trial = copy.copy(layout)
    fixed = {n: c for n, c in layout.cells.items() if c["status"] in ("FIXED", "FIRM", "COVER")
             or n.startswith(ENTRY_PREFIX) or c["master"].startswith("RM_IHPSG13_")}
    rows = int((y1 - y0) / ROW_HEIGHT)
    held = read_flops(layout) if values.get("read_flops_at_pins") == "1" else set()
    for step in range(4000):
        x = x0 + layout.site * (step * 37 % int((x1 - x0) / layout.site - 10))
        y = y0 + ROW_HEIGHT * ((rows // 2 + step // 100) % rows)
        orient = layout.row_orients.get(round(y * layout.dbu), (0, "N"))[1]
        trial.cells = dict(fixed, spare_planted_inv_0=dict(master="sg13g2_inv_1", width=1.44, height=ROW_HEIGHT,
                                                      status="FIXED", x=x, y=y, orient=orient))
        if not check_fixed(trial, values, held=held):
            return x, y, orient
    return None


def box_of(cell):
    return (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"])


def shrunk(box):
    return (box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - 0.01)


def check_pins(layout):
    faults = []
    dx0, dy0, dx1, dy1 = layout.die
    delay2 = layout.macro("u_delay2")
    sine = layout.macro("u_sine")
    for name, pin in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if "x" not in pin:
            faults.append("pin %s is unplaced" % name)
            continue
        base = name.split("[")[0]
        if base.startswith("smp_"):
            if abs(pin["x"] - dx0) > 1.0:
                faults.append("pin %s is not on the west edge" % name)
        elif base.startswith("pkt_"):
            if abs(pin["x"] - dx1) > 1.0:
                faults.append("pin %s is not on the east edge" % name)
        elif base in SOUTH_PORTS:
            if abs(pin["y"] - dy0) > 1.0:
                faults.append("pin %s is not on the south edge" % name)
            elif delay2 and sine and not (delay2["x"] + delay2["width"] <= pin["x"] <= sine["x"]):
                faults.append("pin %s is not between u_delay2 and u_sine" % name)
        else:
            faults.append("pin %s has no side" % name)
    return faults


def check_layers(layout):
    faults = []
    above = sorted(layout.signal_layers - set(SIGNAL_LAYERS))
    if above:
        faults.append("signal wires on %s" % ", ".join(above))
    for name, pin in layout.pins.items():
        if not name.startswith(("VDD", "VSS")) and set(pin["layers"]) - set(SIGNAL_LAYERS):
            faults.append("pin %s on %s" % (name, ", ".join(pin["layers"])))
    forbidden = (layout.special_layers | layout.via_layers |
                 {layer for pin in layout.pins.values() for layer in pin["layers"]}) & set(FORBIDDEN_LAYERS)
    if forbidden:
        faults.append("shapes on %s" % ", ".join(sorted(forbidden)))
    return faults


def check_chains(layout, values, notes=None):
    faults = []
    loads = {}
    drivers = {}
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    ports = {}
    for name, pin in layout.pins.items():
        ports.setdefault(pin["net"], []).append(name)

    # the scan loads and ports that a net reaches through buffers and inverters, with the inversions on the way
    def reach(net, inverted=False, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            master = layout.cells[inst]["master"]
            if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dl")):
                found.append((inst, pin, inverted))
            elif pin == "A" and depth < 50 and re.match(r"sg13g2_(buf|dlygate)", master):
                found += reach(net_of.get((inst, "X")), inverted, depth + 1)
            elif pin == "A" and depth < 50 and master.startswith("sg13g2_inv_"):
                found += reach(net_of.get((inst, "Y")), not inverted, depth + 1)
        return found + [("PIN", name, inverted) for name in ports.get(net, [])]

    first_stage = re.compile(values.get("sync_first_stages", "*.first_stage*").replace(".", r"\.").replace("*", ".*"))
    lengths = []
    lockups = 0
    seen = set()
    for index in range(CHAINS):
        net = layout.pins.get("scan_in[%d]" % index, {}).get("net")
        end = "scan_out[%d]" % index
        if net is None or end not in layout.pins:
            faults.append("chain %d has no scan_in or scan_out port" % index)
            continue
        count = 0
        last = None
        trees = []
        closed = False
        for _ in range(100000):
            targets = reach(net)
            if [t[:2] for t in targets] == [("PIN", end)]:
                closed = True
                if targets[0][2]:
                    faults.append("chain %d inverts on its way to %s" % (index, end))
                break
            cells = [t for t in targets if t[0] != "PIN"]
            if len(cells) != 1:
                faults.append("chain %d forks or breaks behind %s (%d scan loads)" % (index, last, len(cells)))
                break
            inst, pin, inverted = cells[0]
            if inverted:
                faults.append("chain %d inverts on its way to %s" % (index, inst))
            if pin == "SCD":
                count += 1
                last = inst
                seen.add(inst)
                trees.append(clock_tree(layout, net_of, drivers, inst))
            else:
                lockups += 1
                trees.append("latch")
            net = net_of.get((inst, "Q"))
            if net is None:
                faults.append("chain %d stops at %s" % (index, inst))
                break
        if not closed:
            continue
        lengths.append(count)
        if last and first_stage.match(last):
            faults.append("chain %d ends on the synchronizer first stage %s" % (index, last))
        kinds = [t for i, t in enumerate(trees) if i == 0 or t != trees[i - 1]]
        if kinds not in (["core"], ["fabric"], ["fabric", "latch", "core"]):
            faults.append("chain %d passes the trees %s" % (index, " > ".join(kinds)))
    if len(lengths) == CHAINS:
        if notes is not None:
            notes.append("chain lengths %s" % " ".join(map(str, lengths)))
        if max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
            faults.append("chains of %d to %d flops differ by over %d%%" % (min(lengths), max(lengths), 100 * CHAIN_SPREAD))
    if lockups != 1:
        faults.append("%d lockup latches, not one" % lockups)
    scan_flops = {n for n, c in layout.cells.items() if c["master"].startswith("sg13g2_sdf")}
    if scan_flops - seen:
        faults.append("%d scan flops on no chain, such as %s" % (len(scan_flops - seen), sorted(scan_flops - seen)[0]))
    plain_flops = [n for n, c in layout.cells.items()
                   if c["master"].startswith("sg13g2_df") and not n.startswith("u_clock_entry.")]
    if plain_flops:
        faults.append("%d flops without scan, such as %s" % (len(plain_flops), plain_flops[0]))
    return faults


OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK")
# the clock entry's last NAND stage, where the core tree starts; the fabric tree starts at a mux from clk_fab
CORE_TREE_ROOT = "u_clock_entry.u_core_merge.u_cell"


def clock_tree(layout, net_of, drivers, inst):
    net = net_of.get((inst, "CLK"))
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return "unknown"
        cell, pin = driver
        master = layout.cells[cell]["master"]
        if "lgcp" in master:
            net = net_of.get((cell, "CLK"))
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = net_of.get((cell, "A"))
        elif cell == CORE_TREE_ROOT:
            return "core"
        else:
            source = net_of.get((cell, "A0"))
            if source is None:
                return "unknown"
            for _ in range(50):
                upstream = drivers.get(source)
                if upstream is None or not layout.cells[upstream[0]]["master"].startswith("sg13g2_buf"):
                    break
                source = net_of.get((upstream[0], "A"))
            port = [p for p, pin in layout.pins.items() if pin["net"] == source]
            return "fabric" if port == ["clk_fab"] else "unknown"
    return "unknown"


def run_checks(stage_def, floorplan_def, values, notes, legal, opened=None):
    results = {
        "settings": check_settings(values),
        "outline": check_outline(floorplan_def, notes),
        "utilization": check_utilization(floorplan_def, notes, opened),
        "macros": check_macros(stage_def, values, legal),
        "fixed cells": check_fixed(stage_def, values, notes),
        "west band": check_band(stage_def),
        "pins": check_pins(stage_def),
        "layers": check_layers(stage_def),
        "scan chains": check_chains(stage_def, values, notes),
    }
    return results


def self_test(stage_def, floorplan_def, values):
    """Each check must fail on a fault put into a copy of the layout."""
    missed = []

    def spoiled(name, check, model):
        if not check(model):
            missed.append(name)

    model = copy.deepcopy(stage_def)
    model.macro("u_delay1")["orient"] = "N"
    spoiled("a macro in the wrong orientation", lambda m: check_macros(m, values), model)

    model = copy.deepcopy(stage_def)
    cell = next(c for n, c in model.cells.items() if c["master"].startswith("sg13g2_nand2") and c["status"])
    sine = model.macro("u_sine")
    cell["x"] = sine["x"] + sine["width"] / 2
    cell["y"] = sine["y"] + sine["height"] + 1.0
    spoiled("a cell in a macro's keep-out", lambda m: check_macros(m, values, True), model)

    model = copy.deepcopy(stage_def)
    pin = next(p for n, p in model.pins.items() if n.startswith("smp_frame"))
    pin["x"] = model.die[2]
    spoiled("a sample pin on the east edge", check_pins, model)

    model = copy.deepcopy(stage_def)
    member = next(c for n, c in model.cells.items() if n.startswith("u_capture."))
    member["x"] = model.core()[0] + 2 * WEST_BAND
    spoiled("a capture flop outside the band", check_band, model)

    model = copy.deepcopy(floorplan_def)
    model.die[2] += 1 / model.dbu
    spoiled("a die one database unit wider", check_outline, model)

    model = copy.deepcopy(floorplan_def)
    middle = (model.core()[1] + model.core()[3]) / 2
    model.rows = [row for row in model.rows if row[1] < middle]
    spoiled("a core of the wrong size", check_outline, model)

    model = copy.deepcopy(stage_def)
    model.special_layers.add("TopMetal2")
    spoiled("a TopMetal2 shape", check_layers, model)

    model = copy.deepcopy(stage_def)
    model.signal_layers.add("TopMetal1")
    spoiled("a signal wire on TopMetal1", check_layers, model)

    model = copy.deepcopy(stage_def)
    end = model.pins["scan_out[1]"]["net"]
    start = model.pins["scan_in[2]"]["net"]
    model.pins["scan_out[1]"]["net"], model.pins["scan_in[2]"]["net"] = start, end
    model.nets[start] = model.nets[start] + [("PIN", "scan_out[1]")]
    spoiled("two chains joined into one", lambda m: check_chains(m, values), model)

    # a fixed inverter at a free place on the rows passes as a spare and fails under any other name
    model = copy.deepcopy(stage_def)
    place = free_place(model, values)
    if place is None:
        missed.append("a free place for a planted spare cell (none found)")
    else:
        planted = dict(master="sg13g2_inv_1", width=1.44, height=ROW_HEIGHT, status="FIXED", x=place[0], y=place[1],
                       orient=place[2])
        model.cells["spare_planted_inv_0"] = planted
        if check_fixed(model, values):
            missed.append("a spare cell at a free place on the rows (it was refused)")
        del model.cells["spare_planted_inv_0"]
        model.cells["eco_inv_0"] = dict(planted)
        spoiled("a fixed cell with no spare name", lambda m: check_fixed(m, values), model)

        model = copy.deepcopy(stage_def)
        delay1 = model.macro("u_delay1")
        y0 = model.core()[1]
        below = delay1["y"] - float(values.get("macro_halo", 0)) / 2
        model.cells["spare_planted_inv_0"] = dict(planted, x=place[0] + model.site * round((delay1["x"] - place[0]) / model.site),
                                             y=y0 + ROW_HEIGHT * ((below - y0) // ROW_HEIGHT))
        spoiled("a spare cell in an SRAM's halo", lambda m: check_fixed(m, values), model)

        model = copy.deepcopy(stage_def)
        entry, _ = entry_box(model)
        if entry:
            model.cells["spare_planted_inv_0"] = dict(planted, x=(entry[0] + entry[2]) / 2, y=entry[1] + ROW_HEIGHT)
            spoiled("a spare cell in the clock entry's rows", lambda m: check_fixed(m, values), model)
        else:
            missed.append("a spare cell in the clock entry's rows (no rows found)")

    bad = dict(values, die_height="%.2f" % (DIE_HEIGHT + ROW_HEIGHT))
    spoiled("a setting off the target", check_settings, bad)

    # plant one block of cells over the core, on the target and off it
    x0, y0, x1, y1 = floorplan_def.core()
    for share, fails in ((0.5250, True), (0.5150, True), (UTILIZATION, False)):
        model = copy.copy(floorplan_def)
        model.cells = {"planted_block": dict(master="planted", width=x1 - x0, height=share * (y1 - y0),
                                             status="PLACED", x=x0, y=y0, orient="N")}
        if bool(check_utilization(model)) != fails:
            missed.append("utilization of %.2f%% (it was %s)" % (100 * share, "passed" if fails else "refused"))
    return missed


USAGE = """
Utilization at the floorplan is judged against its target. A miss fails the check unless the pending
file holds the part's row (pce-outline for pce, long-outline for pce_long), and a row fails it when the
part meets the target. To see a miss fail, point the check at a file without the row:

    python3 scripts/check_floorplan.py --stage scan --pending /dev/null
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", help="the build folder, build/pce or build/pce_long by default")
    parser.add_argument("--stage", default="place", help="stage whose DEF is checked")
    parser.add_argument("--self-test", action="store_true", help="also plant faults and require each to be found")
    parser.add_argument("--variant", default=os.environ.get("PCE_VARIANT", ""), choices=("", "long"),
                        help="the design's variant, pce when empty")
    parser.add_argument("--pending", default=PENDING_FILE,
                        help="the list of open items, signoff/pending by default")
    args = parser.parse_args()
    if args.variant == "long":
        globals().update(LONG_TARGETS)
    if not args.build:
        args.build = os.path.join(ROOT, "build", "pce_long" if args.variant == "long" else "pce")

    values = settings(args.variant)
    sizes = lef_sizes()
    paths = {name: os.path.join(args.build, name, "pce.def") for name in ("floorplan", args.stage)}
    for path in list(paths.values()) + [args.pending]:
        if not os.path.exists(path):
            print("check_floorplan: FAIL, %s is missing" % path)
            return 1
    print("check_floorplan: reading %s and %s" % tuple(os.path.relpath(paths[n]) for n in ("floorplan", args.stage)))
    floorplan_def = Layout(paths["floorplan"], sizes)
    stage_def = floorplan_def if args.stage == "floorplan" else Layout(paths[args.stage], sizes)

    failed = 0
    notes = []
    legal = args.stage not in ("floorplan", "scan")
    if not legal:
        notes.append("keep-outs are judged once the cells stand in legal rows, not on stage %s" % args.stage)

    # leave a utilization miss open where the part's pending row lists it
    opened = [] if PENDING_KEY in pending_keys(args.pending) else None
    results = run_checks(stage_def, floorplan_def, values, notes, legal, opened)
    for note in notes:
        print("check_floorplan: " + note)
    for name, faults in results.items():
        if name == "utilization" and opened:
            print("check_floorplan: %-12s open, pending row %s" % (name, PENDING_KEY))
            faults = opened
        else:
            print("check_floorplan: %-12s %s" % (name, "pass" if not faults else "FAIL, %d faults" % len(faults)))
            failed += bool(faults)
        for fault in faults[:20]:
            print("    " + fault)
    if args.self_test:
        missed = self_test(stage_def, floorplan_def, values)
        for name in missed:
            print("check_floorplan: self-test missed %s" % name)
        print("check_floorplan: self-test %s" % ("pass" if not missed else "FAIL"))
        failed += len(missed)
    print("check_floorplan: %s" % ("PASS" if not failed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
