#!/usr/bin/env python3
"""ECO readiness of the spare cells"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
for folder in ("scripts", "scripts/layout", "scripts/power"):
    sys.path.insert(0, str(ROOT / folder))
import power_table  # noqa: E402
from congestion_map import write_png  # noqa: E402
from entry_compare import Layout, Unreadable, Views, entry_rows, extent  # noqa: E402

TAG = "eco_ready"
CLUSTER = re.compile(r"(spare_[^_]+)_")
WINDOW_UM = 10.0
REACH_TARGET_UM = 110.0
TRACK_LAYERS = ("Metal2", "Metal3")
CORE_ROOT = "u_clock_entry.u_core_merge.u_cell"
FABRIC_PORT = "clk_fab"
ENTRY_PREFIX = "u_clock_entry."
ENTRY_SCRIPT = ROOT / "flow" / "pce" / "entry.tcl"
KINDS = {"sdfrbp": "flop", "dlygate4sd3": "dlygate", "antennanp": "antenna"}
PICTURE_WIDTH = 900
# release 1.3's spares as release 1.4 recorded them (runs eco_ready_1, change_1 and spares_d)
RELEASE_1_4 = {"cells": 1547, "usable": 654, "area": 24932, "utilization": 53.04, "floorplan": 52.08, "block_mw": 28.808,
               "buffers": 1513, "tree_mw": 8.095, "clock_pins_mw": 11.833, "flops": 182, "spare_clock_pins_mw": 0.924,
               "spare_cells_mw": 0.939, "branches_mw": 0.610, "spares_mw": 1.549}
COLOURS = {"background": (0, 0, 0), "core": (40, 40, 40), "outline": (200, 200, 200), "sram": (120, 190, 80),
           "entry": (230, 60, 230), "core tree": (80, 150, 255), "fabric tree": (255, 170, 40),
           "mixed": (255, 255, 255)}


class ReportError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def readable(path):
    if not Path(path).is_file():
        raise ReportError(f"missing input {path}")
    return Path(path)


def kind_of(master):
    found = re.fullmatch(r"sg13g2_([a-z0-9]+?)(_\d+)?", master)
    if not found:
        raise ReportError(f"cannot tell the kind of a spare cell of master {master}")
    return KINDS.get(found.group(1), found.group(1))


# geometry

def transform(box, orient):
    """A box turned about the origin as DEF's orientations turn a cell."""
    x0, y0, x1, y1 = box
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}
    if orient not in turns:
        raise ReportError(f"orientation {orient} not read")
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners),
            max(c[1] for c in corners))


def shifted(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Technology:
    """Routing layers, vias and cell pins of the LEF files, in database units."""

    def __init__(self, paths, units):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(readable(path).read_text(errors="replace"), units)
        for layer in TRACK_LAYERS + ("Metal1",):
            if not {"direction", "width", "spacing"} <= set(self.layers.get(layer, {})):
                raise ReportError(f"the LEF files give no direction, width or spacing of {layer}")

    def read(self, text, units):
        def dbu(value):
            return round(float(value) * units)
        lines = text.splitlines() + ["END LIBRARY"]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index][:1].isspace():
                name = words[1]
                layer = {}
                index += 1
                while not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[index]):
                    if lines[index] == "END LIBRARY":
                        raise ReportError(f"layer {name} of a LEF file has no END")
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["DIRECTION"]:
                        layer["direction"] = words[1]
                    elif words[:1] == ["WIDTH"] and "width" not in layer:
                        layer["width"] = dbu(words[1])
                    elif words[:1] == ["SPACING"] and "spacing" not in layer and len(words) == 2:
                        layer["spacing"] = dbu(words[1])
                    elif words[:2] == ["WIDTH", "0.00"] and "spacing" not in layer and len(words) >= 3:
                        layer["spacing"] = dbu(words[2])
                    index += 1
                self.layers[name] = layer
            elif len(words) >= 2 and words[0].upper() == "VIA" and not lines[index][:1].isspace():
                name = words[1]
                shapes = defaultdict(list)
                layer = None
                index += 1
                while not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[index]):
                    if lines[index] == "END LIBRARY":
                        raise ReportError(f"via {name} of a LEF file has no END")
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes[layer].append(tuple(dbu(v) for v in words[1:5]))
                    elif words[:1] in (["POLYGON"], ["VIARULE"]):
                        raise ReportError(f"via {name} of the LEF is not drawn by rectangles")
                    index += 1
                self.vias[name] = dict(shapes)
            elif len(words) >= 2 and words[0] == "MACRO" and not lines[index][:1].isspace():
                name = words[1]
                macro = {"size": None, "pins": {}}
                pin = layer = None
                index += 1
                while not re.match(rf"END\s+{re.escape(name)}\s*$", lines[index]):
                    if lines[index] == "END LIBRARY":
                        raise ReportError(f"macro {name} of a LEF file has no END")
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["SIZE"]:
                        macro["size"] = (dbu(words[1]), dbu(words[3]))
                    elif words[:1] == ["PIN"]:
                        pin = words[1]
                        macro["pins"][pin] = []
                    elif words[:1] == ["OBS"]:
                        pin = None
                    elif words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and pin:
                        macro["pins"][pin].append((layer, tuple(dbu(v) for v in words[1:5])))
                    index += 1
                self.macros[name] = macro
            index += 1

    def pin_shapes(self, master, pin, place):
        """The shapes of a cell's pin where the cell stands: [(layer, box)]."""
        if master not in self.macros or pin not in self.macros[master]["pins"]:
            raise ReportError(f"the LEF files have no pin {pin} of {master}")
        _, x, y, orient = place
        width, height = self.macros[master]["size"]
        outline = transform((0, 0, width, height), orient)
        return [(layer, shifted(transform(box, orient), x - outline[0], y - outline[1]))
                for layer, box in self.macros[master]["pins"][pin]]


def def_vias(text):
    """The geometry of the vias that a DEF defines, by name and layer, in database units."""
    body = re.search(r"^VIAS (\d+) ;(.*?)^END VIAS", text, re.S | re.M)
    vias = {}
    if not body:
        return vias
    for statement in body.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReportError(f"VIAS statement {statement.strip()[:60]!r} not read")
        name = words[1]
        options = {}
        rects = defaultdict(list)
        parts = " ".join(words[2:]).split("+")
        for part in (p.split() for p in parts if p.strip()):
            if part[0] == "RECT":
                numbers = [int(v) for v in part[2:] if re.fullmatch(r"-?\d+", v)]
                rects[part[1]].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif part[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                options[part[0]] = part[1:]
            else:
                raise ReportError(f"via {name}: option {part[0]} not read")
        if options:
            cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            space_x, space_y = (int(v) for v in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
            rows, columns = (int(v) for v in options.get("ROWCOL", (1, 1)))
            origin_x, origin_y = (int(v) for v in options.get("ORIGIN", (0, 0)))
            offsets = [int(v) for v in options.get("OFFSET", (0, 0, 0, 0))]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects[cut].append(shifted((-half_x, -half_y, half_x, half_y), origin_x, origin_y))
            rects[bottom].append(shifted((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                                         origin_x + offsets[0], origin_y + offsets[1]))
            rects[top].append(shifted((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
                                      origin_x + offsets[2], origin_y + offsets[3]))
        vias[name] = dict(rects)
    return vias


def special_pieces(text, vias, layers):
    """The shapes of the supply nets on the given layers: [(layer, box)]."""
    body = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not body:
        raise ReportError("the DEF has no SPECIALNETS section")
    pieces = []
    for statement in body.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index += 4
        layer = width = None
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
                index += 3
            elif word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT"):
                index += 3
            elif word == "(":
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                if last is not None and layer in layers:
                    half = width / 2
                    pieces.append((layer, (min(last[0], x) - half * (last[0] == x), min(last[1], y) - half * (last[1] == y),
                                           max(last[0], x) + half * (last[0] == x), max(last[1], y) + half * (last[1] == y))))
                last = (x, y)
                index = tokens.index(")", index) + 1
            elif word in vias and last is not None:
                pieces += [(name, shifted(box, *last)) for name, boxes in vias[word].items() if name in layers
                           for box in boxes]
                index += 1
            else:
                raise ReportError(f"special net {tokens[1]}: wiring element {word} not read")
    return pieces


class RoutedLayout(Layout):
    """A DEF read in full, with the kind of wiring (ROUTED, FIXED, COVER) that each wire part came with."""

    def __init__(self, path, views):
        self.wiring_kinds = {}
        super().__init__(path, views)

    def read_wiring(self, tokens, index, wires, line):
        start = len(wires)
        end = super().read_wiring(tokens, index, wires, line)
        self.wiring_kinds.setdefault(id(wires), []).extend([tokens[index - 1]] * (len(wires) - start))
        return end


# inputs

def read_access(path, spares):
    """Access points of every spare pin, from the router's pin access: {(instance, pin): [(x, y, layer)]}."""
    found = {}
    lines = readable(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} does not end with its end line")
    for number, line in enumerate(lines[:-1], 1):
        match = re.fullmatch(r"pin (\S+) (\S+) (\d+)((?: -?\d+ -?\d+ \S+)*)", line)
        if not match or len(match.group(4).split()) != 3 * int(match.group(3)):
            raise ReportError(f"{path} line {number}: {line!r} not read")
        words = match.group(4).split()
        found[(match.group(1), match.group(2))] = [(int(words[k]), int(words[k + 1]), words[k + 2])
                                                   for k in range(0, len(words), 3)]
    listed = {instance for instance, _ in found}
    missing = sorted(set(spares) - listed)
    if missing:
        raise ReportError(f"the access report lists no pin of {len(missing)} spare cells, such as {missing[0]}")
    extra = sorted(listed - set(spares))
    if extra:
        raise ReportError(f"the access report lists {extra[0]}, which the DEF holds as no spare cell")
    return found


def signoff_inputs(run):
    """Liberty files, netlist, instance power and total power of a sign-off run's power check."""
    run = Path(run)
    libs, odb = power_table.power_inputs(run)
    report = json.loads(readable(run / "report.json").read_text())
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise ReportError(f"{run / 'report.json'} holds no power_mw figure")
    return {"run": run, "libs": libs, "netlist": readable(odb.with_suffix(".v")), "total_mw": float(power),
            "instances": power_table.read_instances(run / "power" / "instances.tsv")}


# sections

def spare_table(layout, tech):
    """The spare cells by cluster: {cluster: {name: (master, kind, box)}}."""
    clusters = defaultdict(dict)
    for name, (master, place) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = CLUSTER.match(name)
        if not found or place is None:
            raise ReportError(f"spare cell {name} has no cluster in its name or no place")
        if master not in tech.macros or not tech.macros[master]["size"]:
            raise ReportError(f"no LEF size for {master}")
        outline = transform((0, 0) + tech.macros[master]["size"], place[3])
        box = shifted(outline, place[1] - outline[0], place[2] - outline[1])
        clusters[found.group(1)][name] = (master, kind_of(master), box)
    if not clusters:
        raise ReportError("the layout holds no spare cell")
    return dict(sorted(clusters.items()))


def cluster_box(cells):
    boxes = [box for _, _, box in cells.values()]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Connectivity:
    """Drivers and pins of the DEF's nets, with the cells' pin directions from Liberty."""

    def __init__(self, layout, liberty):
        self.layout = layout
        self.liberty = liberty
        self.pin_net = {}
        self.drivers = {}
        inputs = {name for name, pin in layout.pins.items() if pin.get("direction") == "INPUT"}
        for net_name, net in layout.nets.items():
            for instance, pin in net["terms"]:
                if instance == "PIN":
                    if pin in inputs:
                        self.drivers[net_name] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net_name
                master = layout.components.get(instance, (None,))[0]
                if master not in liberty:
                    raise ReportError(f"net {net_name}: no Liberty cell {master} for {instance}")
                if pin in liberty[master]["outputs"]:
                    self.drivers[net_name] = (instance, pin)
        self.domains = {}

    def domain(self, instance):
        """The tree that clocks a register: core, fabric, or None."""
        net = self.pin_net.get((instance, "CLK"))
        seen = []
        for _ in range(64):
            if net is None:
                return None
            if net in self.domains:
                break
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                self.domains[net] = None
                break
            name, _ = driver
            master = self.layout.components[name][0]
            if name == CORE_ROOT:
                self.domains[net] = "core"
                break
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = self.pin_net.get((name, "A"))
            elif self.liberty[master]["gate"]:
                net = self.pin_net.get((name, "CLK"))
            elif name.startswith(ENTRY_PREFIX) and self.source_port(self.pin_net.get((name, "A0"))) == FABRIC_PORT:
                self.domains[net] = "fabric"
                break
            else:
                self.domains[net] = None
                break
        result = self.domains.get(net)
        for name in seen:
            self.domains[name] = result
        return result

    def source_port(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not re.match(r"sg13g2_buf_", self.layout.components[driver[0]][0]):
                return None
            net = self.pin_net.get((driver[0], "A"))
        return None


def reach(layout, tech, connectivity, clusters, cluster_domains):
    """Per domain, the flop farthest from any cluster that holds a spare flop of its domain."""
    flops = defaultdict(list)
    for name, (master, place) in layout.components.items():
        if place is None or name.startswith("spare_") or name.startswith(ENTRY_PREFIX):
            continue
        cell = connectivity.liberty.get(master)
        if not cell or not cell["register"] or cell["gate"] or "CLK" not in cell["clocks"]:
            continue
        domain = connectivity.domain(name)
        if domain is None:
            raise ReportError(f"flop {name} is clocked from neither tree")
        width, height = tech.macros[master]["size"]
        flops[domain].append((name.replace("\\", ""), (place[1] + width / 2, place[2] + height / 2)))
    results = {}
    for domain in ("core", "fabric"):
        boxes = [(name, cluster_box(cells)) for name, cells in clusters.items() if domain in cluster_domains[name]]
        if not boxes or not flops[domain]:
            raise ReportError(f"no {domain} flops or no cluster with a {domain} spare flop")
        worst = (-1.0, None, None)
        for flop, (x, y) in flops[domain]:
            best = min((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), name)
                       for name, box in boxes)
            if best[0] > worst[0]:
                worst = (best[0], flop, best[1])
        results[domain] = (len(flops[domain]), len(boxes)) + worst
    return results


def shape_grid(layout, text, tech, vias, layers):
    """The routed shapes of every net, the supplies and the block's pins on some layers, in buckets of 10 um:
    ({(layer, column, row): [(box, net)]}, bucket)."""
    units = layout.units
    bucket = 10 * units
    grid = defaultdict(list)

    def add(layer, box, net):
        for ix in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
            for iy in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                grid[(layer, ix, iy)].append((box, net))

    for net_name, net in layout.nets.items():
        for layer, elements in net["wires"]:
            half = tech.layers.get(layer, {}).get("width", 0) / 2
            for kind, piece in extent(elements):
                if kind == "segment" and layer in layers:
                    add(layer, (piece[0] - half, piece[1] - half, piece[2] + half, piece[3] + half), net_name)
                elif kind == "patch" and layer in layers:
                    add(layer, piece, net_name)
                elif kind.startswith("via "):
                    name = kind[4:]
                    if name not in vias:
                        raise ReportError(f"net {net_name}: no geometry of via {name}")
                    for via_layer, boxes in vias[name].items():
                        if via_layer in layers:
                            for box in boxes:
                                add(via_layer, shifted(box, piece[0], piece[1]), net_name)
    for layer, box in special_pieces(text, vias, layers):
        add(layer, box, "supply")
    for name, pin in layout.pins.items():
        place = next((shape for shape in pin["shapes"] if shape[0] in ("PLACED", "FIXED", "COVER")), None)
        for shape in pin["shapes"]:
            if shape[0] == "LAYER" and shape[1] in layers and place:
                add(shape[1], shifted(transform(shape[2], place[3]), place[1], place[2]), pin["net"])
    return grid, bucket


def free_tracks(layout, text, tech, grid, bucket, clusters, own_nets):
    """Per cluster and layer: tracks in the window, tracks free over all of it, and the free share of their length."""
    units = layout.units
    tracks = {}
    for axis, start, count, step, names in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;",
                                                      text, re.M):
        for name in names.split():
            tracks[(name, axis)] = (int(start), int(count), int(step))

    results = {}
    for cluster, cells in clusters.items():
        box = cluster_box(cells)
        window = (box[0] - WINDOW_UM * units, box[1] - WINDOW_UM * units, box[2] + WINDOW_UM * units,
                  box[3] + WINDOW_UM * units)
        results[cluster] = {}
        for layer in TRACK_LAYERS:
            rules = tech.layers[layer]
            vertical = rules["direction"] == "VERTICAL"
            start, count, step = tracks.get((layer, "X" if vertical else "Y"), (None, 0, 0))
            if not count:
                raise ReportError(f"the DEF has no {'X' if vertical else 'Y'} tracks on {layer}")
            across = (window[0], window[2]) if vertical else (window[1], window[3])
            along = (window[1], window[3]) if vertical else (window[0], window[2])
            keep = rules["width"] / 2 + rules["spacing"]
            shapes = {}
            for ix in range(int(window[0] // bucket), int(window[2] // bucket) + 1):
                for iy in range(int(window[1] // bucket), int(window[3] // bucket) + 1):
                    for shape, net in grid.get((layer, ix, iy), []):
                        if net not in own_nets[cluster] and overlap(shape, window):
                            shapes[(shape, net)] = shape
            first = max(0, math.ceil((across[0] - start) / step))
            last = min(count - 1, math.floor((across[1] - start) / step))
            blocked = defaultdict(list)
            for shape in shapes.values():
                low, high = (shape[0], shape[2]) if vertical else (shape[1], shape[3])
                a, b = (shape[1], shape[3]) if vertical else (shape[0], shape[2])
                for index in range(max(first, math.floor((low - keep - start) / step)),
                                   min(last, math.ceil((high + keep - start) / step)) + 1):
                    position = start + index * step
                    if low < position + keep and high > position - keep:
                        blocked[index].append((max(a, along[0]), min(b, along[1])))
            total = last - first + 1
            if total <= 0:
                raise ReportError(f"no {layer} track crosses the window of {cluster}")
            free = total - len(blocked)
            covered = 0
            for intervals in blocked.values():
                reach_end = along[0]
                for a, b in sorted(intervals):
                    if b > reach_end:
                        covered += b - max(a, reach_end)
                        reach_end = b
            free_length = total - covered / (along[1] - along[0])
            results[cluster][layer] = (total, free, free_length / total)
    return results


def usable_spares(layout, tech, grid, bucket, access, connectivity, clusters, own_nets):
    """Per spare cell: whether every signal pin has an access point with no other net's Metal2 over it, and the
    blocked pins with the kind of net that blocks them."""
    rules = tech.layers["Metal2"]
    keep = rules["width"] / 2 + rules["spacing"]
    cluster_of = {name: cluster for cluster, cells in clusters.items() for name in cells}
    verdicts = {}
    for (instance, pin), points in sorted(access.items()):
        own = connectivity.pin_net.get((instance, pin))
        blockers = set()
        free = False
        for x, y, _ in points:
            here = set()
            for shape, net in grid.get(("Metal2", int(x // bucket), int(y // bucket)), []):
                if net != own and shape[0] - keep < x < shape[2] + keep and shape[1] - keep < y < shape[3] + keep:
                    here.add("spare" if net in own_nets[cluster_of[instance]] else "design")
            free = free or not here
            blockers |= here
        entry = verdicts.setdefault(instance, {"usable": True, "blocked": []})
        if not free:
            entry["usable"] = False
            entry["blocked"].append((pin, "no access point" if not points else " and ".join(sorted(blockers))))
    return verdicts


def covered_cells(grid, bucket, clusters, own_nets, connectivity):
    """Spare cells that another net's Metal2 crosses, release 1.4's measure: {name}."""
    found = set()
    for cluster, cells in clusters.items():
        for name, (_, _, box) in cells.items():
            own = {net for (instance, _), net in connectivity.pin_net.items() if instance == name}
            for ix in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for iy in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    for shape, net in grid.get(("Metal2", ix, iy), []):
                        if net not in own and net not in own_nets[cluster] and net != "supply" and overlap(shape, box):
                            found.add(name)
    return found


def floorplan_figures(path):
    """Utilization with and without the spares, as the floorplan stage reported it."""
    text = readable(path).read_text(errors="replace")
    cells = re.search(r"^floorplan: cells [\d.]+ um2, macros [\d.]+ um2, utilization ([\d.]+)%", text, re.M)
    spares = re.search(r"^spares: \d+ clusters, \d+ cells, [\d.]+ um2, utilization ([\d.]+)% with them", text, re.M)
    if not cells or not spares:
        raise ReportError(f"{path} reports no utilization of the floorplan with and without the spares")
    return float(spares.group(1)), float(cells.group(1))


def area_figures(layout, tech, clusters):
    """Core area, standard cell, macro and spare area in um2, fill and decap cells left out."""
    units2 = layout.units ** 2
    cells = macros = 0.0
    for name, (master, place) in layout.components.items():
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        if master not in tech.macros or not tech.macros[master]["size"]:
            raise ReportError(f"no LEF size for {master}")
        width, height = tech.macros[master]["size"]
        if master.startswith("RM_"):
            macros += width * height / units2
        else:
            cells += width * height / units2
    spares = sum((box[2] - box[0]) * (box[3] - box[1]) for members in clusters.values()
                 for _, _, box in members.values()) / units2
    heights = sorted({row[3] for row in layout.rows})
    core = ((max(row[2] + row[5] * row[7] for row in layout.rows) - min(row[2] for row in layout.rows))
            * (heights[-1] + heights[1] - heights[0] - heights[0])) / units2
    return {"core": core, "cells": cells, "macros": macros, "spares": spares}


def tie_landings(layout, tech, connectivity, clusters, vias):
    """Each tie's net, fanout, Via1 on its pin with who drew it, and a Metal2 wire from that via."""
    rows = []
    for cluster, cells in clusters.items():
        ties = [(name, master) for name, (master, kind, _) in cells.items() if kind in ("tiehi", "tielo")]
        if not ties:
            raise ReportError(f"cluster {cluster} holds no tie cell")
        for name, master in sorted(ties):
            outputs = connectivity.liberty[master]["outputs"]
            pin = next(iter(outputs)) if len(outputs) == 1 else None
            net_name = connectivity.pin_net.get((name, pin))
            if net_name is None:
                raise ReportError(f"tie {name} drives no net")
            net = layout.nets[net_name]
            fanout = sum(1 for term in net["terms"] if term != (name, pin))
            shapes = [box for layer, box in tech.pin_shapes(master, pin, layout.components[name][1]) if layer == "Metal1"]
            kinds = layout.wiring_kinds.get(id(net["wires"]), [])
            landing = None
            metal2 = False
            for part, (layer, elements) in enumerate(net["wires"]):
                for kind, piece in extent(elements):
                    if not kind.startswith("via ") or "Via1" not in vias.get(kind[4:], {}):
                        continue
                    cuts = [shifted(box, piece[0], piece[1]) for box in vias[kind[4:]]["Via1"]]
                    if any(touch(cut, shape) for cut in cuts for shape in shapes):
                        landing = "router" if kinds[part] == "ROUTED" else "drawn"
                        pads = [shifted(box, piece[0], piece[1]) for box in vias[kind[4:]].get("Metal2", [])]
                        metal2 = metal2 or metal2_from(net, tech, vias, pads)
            rows.append((cluster, name, net_name, fanout, landing, metal2))
    return rows


def metal2_from(net, tech, vias, pads):
    """Whether a Metal2 wire or another via's Metal2 pad of the net meets the given pads."""
    half = tech.layers["Metal2"]["width"] / 2
    for layer, elements in net["wires"]:
        for kind, piece in extent(elements):
            if kind == "segment" and layer == "Metal2":
                box = (piece[0] - half, piece[1] - half, piece[2] + half, piece[3] + half)
            elif kind.startswith("via ") and "Via1" not in vias[kind[4:]]:
                box = next((shifted(b, piece[0], piece[1]) for b in vias[kind[4:]].get("Metal2", [])), None)
            else:
                continue
            if box and any(touch(box, pad) for pad in pads):
                return True
    return False


def spare_power(current, work):
    """The spares' power in WIDE, by part."""
    flops_path = Path(work) / "flops.tsv"
    try:
        power_table.run_flop_script(current["run"], flops_path)
        flops = power_table.read_flops(flops_path)
        liberty = power_table.read_liberty(current["libs"])
        ports, instances = power_table.read_netlist(current["netlist"])
    except power_table.TableError as error:
        raise ReportError(str(error)) from None
    tree = {name for name, (cell, _) in instances.items() if cell in liberty
            and power_table.is_tree(name, cell, liberty)}
    missing = [name for name in tree | set(flops) if name not in current["instances"]]
    if missing:
        raise ReportError(f"the power check of {current['run'].name} lists no power for {missing[0]}")
    spare_flops = [name for name in flops if name.startswith("spare_")]
    spares = [name for name in current["instances"] if name.startswith("spare_")]
    if not spare_flops:
        raise ReportError("the power check lists no spare flop")
    share, serving, alone = branch_share(instances, liberty, tree, current["instances"])
    return {"total": current["total_mw"],
            "tree": sum(current["instances"][name][1] for name in tree) * 1e3,
            "clock pins": sum(clock for _, _, clock in flops.values()) * 1e3,
            "spare clock pins": sum(flops[name][2] for name in spare_flops) * 1e3,
            "spare cells": sum(current["instances"][name][1] for name in spares) * 1e3,
            "branches": share, "serving": serving, "alone": alone,
            "spare flops": len(spare_flops), "spare count": len(spares)}


def branch_share(instances, liberty, tree, power):
    """The tree cells above the spare flops, and their power shared by the number of sinks below them."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in liberty.get(cell, {}).get("outputs", ()):
            if pin in pins:
                drivers[pins[pin]] = name
    sinks = Counter()
    spare_sinks = Counter()
    for name, (cell, pins) in instances.items():
        kind = liberty.get(cell)
        if not kind or not (kind["register"] or kind["memory"]) or name.startswith(ENTRY_PREFIX):
            continue
        for clock in kind["clocks"]:
            above = set()
            net = pins.get(clock)
            while net is not None and net in drivers and drivers[net] in tree and drivers[net] not in above:
                driver = drivers[net]
                above.add(driver)
                if driver.startswith(ENTRY_PREFIX):
                    break
                driver_cell, driver_pins = instances[driver]
                inputs = liberty[driver_cell]["clocks"] or liberty[driver_cell]["inputs"]
                net = next((driver_pins[pin] for pin in inputs if pin in driver_pins), None)
            for driver in above:
                sinks[driver] += 1
                spare_sinks[driver] += name.startswith("spare_")
    serving = [name for name in spare_sinks if spare_sinks[name]]
    alone = [name for name in serving if spare_sinks[name] == sinks[name]]
    share = sum(power[name][1] * spare_sinks[name] / sinks[name] for name in serving) * 1e3
    return share, len(serving), len(alone)


# the report

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def picture(path, layout, tech, clusters, cluster_domains, entry_box, run):
    die = layout.die
    width = PICTURE_WIDTH
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    pixels = [COLOURS["background"]] * (width * height)

    def paint(box, colour, least=1):
        left, right = (box[0] - die[0]) * scale, (box[2] - die[0]) * scale
        low, high = (die[3] - box[3]) * scale, (die[3] - box[1]) * scale
        grow_x = max(0, least - (right - left)) / 2
        grow_y = max(0, least - (high - low)) / 2
        for row in range(max(0, int(low - grow_y)), min(height, int(high + grow_y) + 1)):
            for column in range(max(0, int(left - grow_x)), min(width, int(right + grow_x) + 1)):
                pixels[row * width + column] = colour

    heights = sorted({row[3] for row in layout.rows})
    paint((min(row[2] for row in layout.rows), heights[0], max(row[2] + row[5] * row[7] for row in layout.rows),
           heights[-1] + heights[1] - heights[0]), COLOURS["core"])
    for name, (master, place) in layout.components.items():
        if master.startswith("RM_") and place:
            size = tech.macros[master]["size"]
            box = transform((0, 0) + size, place[3])
            paint(shifted(box, place[1] - box[0], place[2] - box[1]), COLOURS["sram"])
    paint(entry_box, COLOURS["entry"], least=4)
    for cluster, cells in clusters.items():
        domains = cluster_domains[cluster]
        colour = COLOURS[domains[0] + " tree" if len(domains) == 1 else "mixed"]
        paint(cluster_box(cells), colour, least=7)
    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = COLOURS["outline"]
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = COLOURS["outline"]
    write_png(path, pixels, width, height, f"pce spare clusters of run {run}, generated by scripts/layout/eco_ready.py "
                                           "(make eco-ready)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="folder of the routed final layout (pce.def)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF; repeat")
    parser.add_argument("--access", required=True, help="the router's access points of the spare pins")
    parser.add_argument("--signoff", required=True, help="the sign-off run of this layout")
    parser.add_argument("--capacity", required=True, help="the spare chooser's capacity figures (JSON)")
    parser.add_argument("--floorplan-log", required=True, help="the floorplan stage's log of this layout")
    parser.add_argument("--work", required=True, help="folder for the script's own files")
    parser.add_argument("--out", required=True, help="the record to write")
    parser.add_argument("--picture", required=True, help="the PNG to write")
    parser.add_argument("--run", required=True, help="the run's name, as the record and the picture give it")
    parser.add_argument("--layout-name", required=True, help="the layout as the record names it")
    arguments = parser.parse_args()

    try:
        Path(arguments.work).mkdir(parents=True, exist_ok=True)
        def_path = readable(Path(arguments.layout) / "pce.def")
        current = signoff_inputs(arguments.signoff)
        capacity = json.loads(readable(arguments.capacity).read_text())
        if not capacity.get("registers"):
            raise ReportError(f"{arguments.capacity} holds no register")

        say(f"reading {def_path}")
        text = def_path.read_text(errors="replace")
        try:
            layout = RoutedLayout(def_path, Views(arguments.lef))
        except Unreadable as error:
            raise ReportError(f"{def_path}: {error}") from None
        tech = Technology(arguments.lef, layout.units)
        vias = dict(tech.vias, **def_vias(text))
        liberty = power_table.read_liberty(current["libs"])
        connectivity = Connectivity(layout, liberty)

        # spares by type and place
        clusters = spare_table(layout, tech)
        cells = sum(len(c) for c in clusters.values())
        say(f"{cells} spare cells in {len(clusters)} clusters")
        cluster_domains = {}
        for cluster, members in clusters.items():
            domains = sorted({connectivity.domain(name) for name, (_, kind, _) in members.items() if kind == "flop"})
            if not domains or None in domains:
                raise ReportError(f"cluster {cluster} holds no spare flop on the core or the fabric tree")
            cluster_domains[cluster] = domains
        areas = area_figures(layout, tech, clusters)
        areas["floorplan"] = floorplan_figures(arguments.floorplan_log)
        say(f"spares {areas['spares']:.0f} um2, utilization {100 * (areas['cells'] + areas['macros']) / areas['core']:.2f}% "
            f"with them")

        # reach of each domain
        reaches = reach(layout, tech, connectivity, clusters, cluster_domains)
        for domain, (flops, boxes, distance, flop, cluster) in reaches.items():
            say(f"{domain}: {flops} flops, {boxes} clusters, farthest {flop} at {distance / layout.units:.1f} um "
                f"from {cluster}")

        # free tracks round each cluster
        own_nets = {}
        for cluster, members in clusters.items():
            own_nets[cluster] = {net for net, body in layout.nets.items()
                                 if body["terms"] and all(term[0] in members for term in body["terms"])}
        grid, bucket = shape_grid(layout, text, tech, vias, TRACK_LAYERS)
        tracks = free_tracks(layout, text, tech, grid, bucket, clusters, own_nets)
        say("free tracks counted round every cluster")

        # access points, usable spares and ties
        spare_names = [name for members in clusters.values() for name in members]
        access = read_access(arguments.access, spare_names)
        blind = sorted(f"{instance}/{pin}" for (instance, pin), points in access.items() if not points)
        say(f"{len(access) - len(blind)} of {len(access)} spare pins have an access point")
        usable = usable_spares(layout, tech, grid, bucket, access, connectivity, clusters, own_nets)
        covered = covered_cells(grid, bucket, clusters, own_nets, connectivity)
        say(f"{cells - len(covered)} of {cells} spare cells with no other net's Metal2 over them")
        say(f"{sum(entry['usable'] for entry in usable.values())} of {len(usable)} spare cells usable")
        ties = tie_landings(layout, tech, connectivity, clusters, vias)
        say(f"{len(ties)} ties, {sum(1 for row in ties if row[4])} with a Via1 on their pin")

        # power
        power = spare_power(current, arguments.work)
        say(f"spares {power['spare cells'] + power['branches']:.3f} mW in WIDE")

        # the clock entry's rows, for the picture
        try:
            names = [name for row in entry_rows(ENTRY_SCRIPT) for name, _ in row]
            row_count = len(entry_rows(ENTRY_SCRIPT))
        except Unreadable as error:
            raise ReportError(str(error)) from None
        places = [(layout.components.get(name, (None, None))[1], name) for name in names]
        if any(place is None for place, _ in places):
            raise ReportError("a cell of the clock entry's rows is missing or unplaced")
        bottom = min(row[3] for row in layout.rows)
        pitch = min(row[3] for row in layout.rows if row[3] > bottom) - bottom
        entry_box = (min(place[1] for place, _ in places), bottom,
                     max(place[1] + tech.macros[layout.components[name][0]]["size"][0] for place, name in places),
                     bottom + row_count * pitch)
        power["buffers"] = tree_buffers(text)
        record = write_record(arguments, layout, clusters, cluster_domains, reaches, tracks, access, blind, ties,
                              power, usable, areas, capacity, covered)
    except (ReportError, power_table.TableError, OSError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    Path(arguments.out).write_text(record)
    picture(arguments.picture, layout, tech, clusters, cluster_domains, entry_box, arguments.run)
    say(f"wrote {arguments.out} and {arguments.picture}")
    return 0


def tree_buffers(text):
    """The clock tree builder's buffers among a DEF's components."""
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ReportError("a DEF has no COMPONENTS section")
    return len(re.findall(r"^\s*- clkbuf_\S+ ", body.group(2), re.M))


def write_record(arguments, layout, clusters, cluster_domains, reaches, tracks, access, blind, ties, power, usable,
                 areas, capacity, covered):
    units = layout.units
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    title = f"ECO readiness of the spare cells, run {arguments.run}"
    parts = [title, "=" * len(title), ""]
    cells = sum(len(c) for c in clusters.values())
    parts.append(
        f"This record was generated by ``scripts/layout/eco_ready.py`` (``make eco-ready``) with the scripts of "
        f"commit {commit}. It reads {arguments.layout_name}, the router's access points on its spare pins, the power "
        f"check of that layout's sign-off run and the spare chooser's capacity figures. "
        f"The layout holds {cells} spare cells in {len(clusters)} clusters. Places are the lower left corners "
        f"of each cluster's box, in um. Release 1.4's figures come from its records (runs eco_ready_1 and "
        f"change_1).\n")
    image = os.path.relpath(Path(arguments.picture).resolve(), Path(arguments.out).resolve().parent)
    parts.append(f".. image:: {image}\n   :width: 600\n   :alt: spare clusters over the die\n")
    parts.append(
        "In the picture the clusters whose spare flops are on the core tree are blue, those on the fabric tree "
        "orange, and those with a flop on each tree white. The SRAMs are green, the core dark grey and the clock "
        "entry's rows magenta.\n")

    # spares by type and place
    parts += ["Spare cells", "-----------", ""]
    kinds = sorted({kind for members in clusters.values() for _, kind, _ in members.values()})
    rows = []
    for cluster, members in clusters.items():
        box = cluster_box(members)
        counts = Counter(kind for _, kind, _ in members.values())
        rows.append([cluster, f"{box[0] / units:.1f}, {box[1] / units:.1f}", ", ".join(cluster_domains[cluster])]
                    + [str(counts.get(kind, 0)) for kind in kinds])
    parts.append(table("Spare cells by cluster", ["cluster", "place (um)", "flops' tree"] + kinds, rows))
    masters = Counter(master for members in clusters.values() for master, _, _ in members.values())
    parts.append(table("Spare cells by master", ["master", "cells"],
                       [[master, str(count)] for master, count in sorted(masters.items())]
                       + [["all", str(sum(masters.values()))]]))

    # usable spares
    parts += ["Usable spares", "-------------", ""]
    parts.append(
        "A pin is usable when at least one of the router's access points on it has no Metal2 shape of another net "
        "within Metal2 spacing of a minimum-width wire there, and a spare cell is usable when every signal pin of it "
        "is. Another net is any net but the pin's own, the cluster's ties and the spare flops' scan, clock and reset "
        "nets included.\n")
    kinds_of = {name: kind for members in clusters.values() for name, (_, kind, _) in members.items()}
    total, ready = Counter(), Counter()
    for name, entry in usable.items():
        total[kinds_of[name]] += 1
        ready[kinds_of[name]] += entry["usable"]
    clear = Counter(kinds_of[name] for name in usable if name not in covered)
    rows = [[kind, str(total[kind]), str(ready[kind]), f"{100 * ready[kind] / total[kind]:.0f}%", str(clear[kind])]
            for kind in sorted(total)]
    all_ready = sum(ready.values())
    rows.append(["all", str(sum(total.values())), str(all_ready), f"{100 * all_ready / sum(total.values()):.0f}%",
                 str(sum(clear.values()))])
    parts.append(table("Usable spares by type", ["type", "cells", "usable", "share",
                                                 "no other net's Metal2 over the cell"], rows))
    parts.append(
        f"{all_ready} of {sum(total.values())} spare cells are usable. Release 1.4 counted a cell as usable when no "
        f"other net's Metal2 lay over it anywhere, {RELEASE_1_4['usable']} of {RELEASE_1_4['cells']} (run change_1). "
        f"By that measure this layout has {sum(clear.values())} of {sum(total.values())}, where the supply rails "
        "and the cell's own nets do not count.\n")
    blocked = Counter(reason for entry in usable.values() for _, reason in entry["blocked"])
    if blocked:
        parts.append(table("Blocked pins by what blocks them", ["blocked by", "pins"],
                           [[reason, str(count)] for reason, count in sorted(blocked.items())]))
        parts.append("A spare net is one that only the cluster's own cells use, such as its ties. A design net is "
                     "any other.\n")

    # capacity
    parts += ["Capacity for a clear", "--------------------", ""]
    parts.append(
        f"The spare chooser (``scripts/layout/choose_spares.py capacity``) looks for a 16-bit clear of each listed "
        f"register. Each bit needs a mux2, or an inverter ahead of a NOR form, and buf_2 stages feed the clear to at "
        f"most {8} loads each. Distance is Manhattan from a cell's origin to the origin of the flop it serves, and a "
        f"buffer is measured to the centre of the flops of its group. A register is met when every cell lies within "
        f"{capacity['reach_um']:.0f} um. The forms within reach count the disjoint bit forms (a mux2, or a pair in "
        f"one cluster) with every cell within reach of some flop of the register.\n")
    rows = []
    for entry in capacity["registers"]:
        rows.append([f"``{entry['register']}``", entry["unit"], str(entry["bits"]), f"{entry['span_um']:.0f}",
                     str(entry["forms_in_reach"]), f"{entry['worst_um']:.1f}", str(entry["buffers"]),
                     f"{entry['buffer_worst_um']:.1f}", str(entry["two_cell_bits"]),
                     "met" if entry["met"] else "not met"])
    parts.append(table(f"Capacity per register on {capacity['base']}",
                       ["register", "unit", "bits", "flop span (um)", "forms within reach", "worst bit (um)",
                        "buffers", "worst buffer (um)", "bits on two cells", "verdict"], rows))
    met = sum(entry["met"] for entry in capacity["registers"])
    least = min(capacity["registers"], key=lambda entry: (entry["met"], entry["forms_in_reach"], -entry["worst_um"]))
    parts.append(
        f"{met} of {len(capacity['registers'])} registers are met. The least capacity is at "
        f"``{least['register']}``, with {least['forms_in_reach']} forms within reach. In release 1.4 the count's "
        "bits 9 to 13 took cells 190 to 245 um away, after the three clusters near the count ran out "
        "(run change_1).\n")

    # area
    parts += ["Area", "----", ""]
    with_spares = 100 * (areas["cells"] + areas["macros"]) / areas["core"]
    without = 100 * (areas["cells"] - areas["spares"] + areas["macros"]) / areas["core"]
    floorplan_with, floorplan_without = areas["floorplan"]
    parts.append(table("Spare area and utilization", ["figure", "release 1.3 and 1.4", "this layout"], [
        ["spare cells", f"{RELEASE_1_4['cells']:,}", f"{cells:,}"],
        ["spare area", f"{RELEASE_1_4['area']:,} um2", f"{areas['spares']:,.0f} um2"],
        ["utilization at the floorplan, with the spares", f"{RELEASE_1_4['utilization']:.2f}%", f"{floorplan_with:.2f}%"],
        ["utilization at the floorplan, without the spares", f"{RELEASE_1_4['floorplan']:.2f}%",
         f"{floorplan_without:.2f}%"],
        ["utilization of the routed layout, with the spares", "", f"{with_spares:.2f}%"],
        ["utilization of the routed layout, without the spares", "", f"{without:.2f}%"],
    ]))
    parts.append(
        "Utilization is the area of the standard cells and SRAMs over the core. The floorplan's figures are those "
        "that its stage reports (release 1.3 in run spares_d). The routed layout's count every cell but fill and "
        "decap, so they hold the clock tree, the repair buffers and the hold buffers too.\n")

    # reach
    parts += ["Reach", "-----", ""]
    parts.append(
        "For every flop outside the clusters and the clock entry, the distance is the straight line from the "
        "flop's centre to the nearest box of a cluster that holds a spare flop of the flop's own tree. The target "
        f"is about {REACH_TARGET_UM:.0f} um.\n")
    rows = []
    for domain, (flops, boxes, distance, flop, cluster) in reaches.items():
        rows.append([domain, str(flops), str(boxes), f"{distance / units:.1f} um", f"``{flop}``", cluster,
                     "met" if distance / units <= REACH_TARGET_UM else "not met"])
    parts.append(table("Largest distance to a spare flop's cluster, by tree",
                       ["tree", "flops", "clusters", "largest distance", "flop", "nearest cluster", "target"], rows))

    # free tracks
    parts += ["Free tracks", "-----------", ""]
    parts.append(
        f"The window of a cluster is its box grown by {WINDOW_UM:.0f} um on every side. A track of a layer's grid "
        "is free when no routed shape of another net comes nearer to it than the layer's minimum spacing from a "
        "minimum-width wire on it, anywhere in the window. Routed shapes are the wires with their half-width "
        "extensions, the patches and the via pads of every signal net, the supply nets' wires and via pads, and "
        "the block's pin shapes. The nets that only the cluster's own cells use, its ties' nets among them, do not "
        "count. Cell pins and SRAM obstructions are left out, since they lie on Metal1 or away from the clusters. "
        "The free share is the length of all the window's tracks that no shape blocks.\n")
    rows = []
    least = {}
    for cluster, layers in tracks.items():
        row = [cluster]
        for layer in TRACK_LAYERS:
            total, free, share = layers[layer]
            row += [f"{free} of {total}", f"{100 * share:.0f}%"]
            least[layer] = min(least.get(layer, (2.0, "")), (free / total, cluster))
        rows.append(row)
    header = ["cluster"] + [text for layer in TRACK_LAYERS for text in (f"{layer} free tracks", f"{layer} free share")]
    parts.append(table("Free tracks round each cluster after routing", header, rows))
    parts.append(" ".join(f"The fewest free {layer} tracks, {100 * least[layer][0]:.0f}% of the window's, are round "
                          f"{least[layer][1]}." for layer in TRACK_LAYERS) + "\n")

    # access points
    parts += ["Access points", "-------------", ""]
    parts.append(
        f"The router's pin access ran on the routed database, with each open spare pin joined to a net of its own "
        f"for the run, since the router finds access points only for pins on a net. {len(access) - len(blind)} of "
        f"the {len(access)} signal pins of the spare cells have at least one access point."
        + (" These have none:\n" if blind else " No spare pin is without one.\n"))
    if blind:
        parts += [f"- ``{name}``" for name in blind] + [""]

    # ties
    parts += ["Ties", "----", ""]
    parts.append(
        "The fanout counts the pins on the tie's net besides the tie's own. A Via1 landing is a Via1 cut over the "
        "tie's Metal1 pin, from the router's wiring or drawn as fixed wiring. The Metal2 wire is a Metal2 segment or "
        "another via's Metal2 pad of the same net that meets that via's pad.\n")
    rows = [[cluster, f"``{name}``", f"``{net}``", str(fanout), landing or "none", "yes" if metal2 else "no"]
            for cluster, name, net, fanout, landing, metal2 in ties]
    parts.append(table("Ties of the clusters", ["cluster", "tie", "net", "fanout", "Via1 landing", "Metal2 wire"], rows))
    without = [row for row in ties if not row[4]]
    parts.append(f"{len(ties) - len(without)} of {len(ties)} ties have a Via1 landing on their pin, and "
                 f"{sum(1 for row in ties if row[5])} have a Metal2 wire from it.\n")

    # power
    parts += ["Power in WIDE", "-------------", ""]
    now = power
    parts.append(
        "The power comes from the sign-off's power check on the WIDE workload at the typical corner, with its "
        "extracted parasitics and its activity. Each register's clock-pin part is its power with every data-side "
        "pin stopped and its duty kept (``scripts/power/flop_clock_power.tcl``). A clock tree cell serves the "
        f"spares when a spare flop lies below it. {now['serving']} tree cells have spare flops below them, "
        f"{now['alone']} have nothing else below them, and each counts with the share of its sinks that are spare "
        "flops.\n")
    spares_all = now["spare cells"] + now["branches"]
    rows = [
        ["WIDE workload, whole block", f"{RELEASE_1_4['block_mw']:.3f} mW", f"{now['total']:.3f} mW"],
        ["clock tree buffers, count", str(RELEASE_1_4["buffers"]), str(now["buffers"])],
        ["clock tree cells", f"{RELEASE_1_4['tree_mw']:.3f} mW", f"{now['tree']:.3f} mW"],
        ["register clock pins", f"{RELEASE_1_4['clock_pins_mw']:.3f} mW", f"{now['clock pins']:.3f} mW"],
        ["spare flops", str(RELEASE_1_4["flops"]), str(now["spare flops"])],
        ["clock pins of the spare flops", f"{RELEASE_1_4['spare_clock_pins_mw']:.3f} mW",
         f"{now['spare clock pins']:.3f} mW"],
        ["all spare cells", f"{RELEASE_1_4['spare_cells_mw']:.3f} mW", f"{now['spare cells']:.3f} mW"],
        ["tree cells above the spare flops, the spares' share", f"{RELEASE_1_4['branches_mw']:.3f} mW",
         f"{now['branches']:.3f} mW"],
        ["spares in all: their cells and their share of the tree", f"{RELEASE_1_4['spares_mw']:.3f} mW",
         f"{spares_all:.3f} mW"],
    ]
    parts.append(table("Power of the spares against release 1.4", ["figure", "release 1.4 (run eco_ready_1)",
                                                                   "this layout"], rows))
    parts.append(
        f"The spares' power differs by {spares_all - RELEASE_1_4['spares_mw']:+.3f} mW from release 1.4. The whole block's "
        "difference also holds every other change of the layout.\n")
    return "\n".join(textwrap.fill(part, 100, break_long_words=False, break_on_hyphens=False) + "\n"
                     if len(part) > 100 and not part.startswith((".. ", "   ", "- ")) else part for part in parts)


if __name__ == "__main__":
    sys.exit(main())
