#!/usr/bin/env python3
"""Spare cells for a metal-only clear of a register"""

import argparse
import bisect
import json
import math
import re
import sys
from pathlib import Path

TAG = "choose_spares"
REACH_UM = 100.0
FANOUT_LIMIT = 8
TRUNK_STEP_UM = 350.0
EXTRA_CELL_UM = 10.0
SUPPLIES = {"VDD", "VSS"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
SPARE = re.compile(r"spare_(\d+)_(\w+)")
TIE = re.compile(r"spare_\d+_(high|low)")
FLOP_MASTER = re.compile(r"sg13g2_s?dfrbpq?_\d")
REVISION_PAIR = "u_config.u_revision.bit{bit}_{side}"

# Each spare master and the roles it can take: the input pins it uses, and the tie each other input must
# stay on for the role to hold.
ROLES = {
    "sg13g2_inv_1": [("inv", ("A",), {})],
    "sg13g2_nand2_1": [("nand2", ("A", "B"), {}), ("inv", ("A",), {"B": 1})],
    "sg13g2_nor2_1": [("nor2", ("A", "B"), {}), ("inv", ("A",), {"B": 0})],
    "sg13g2_a21oi_1": [("nor2", ("A1", "B1"), {"A2": 1}), ("nand2", ("A1", "A2"), {"B1": 0}),
                       ("inv", ("A1",), {"A2": 1, "B1": 0})],
    "sg13g2_o21ai_1": [("nor2", ("A1", "A2"), {"B1": 1}), ("nand2", ("A1", "B1"), {"A2": 0}),
                       ("inv", ("A1",), {"A2": 0, "B1": 1})],
    "sg13g2_xor2_1": [("inv", ("A",), {"B": 1}), ("inv", ("B",), {"A": 1})],
    "sg13g2_mux2_1": [("clear mux", ("A0", "S"), {"A1": 0})],
    "sg13g2_buf_2": [("buf", ("A",), {})],
}
# Cells with one role only go first, so that the flexible ones stay for the decode and the pairs.
PREFERENCE = ["sg13g2_mux2_1", "sg13g2_inv_1", "sg13g2_nor2_1", "sg13g2_nand2_1", "sg13g2_xor2_1",
              "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_buf_2"]


class ChoiceError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def plain(name):
    return name.replace("\\", "")


# layout

class Layout:
    """Places, masters, nets and Metal2 wires of a final DEF, and the cells' pins from LEF."""

    def __init__(self, path, lef):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        tracks = re.search(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text, re.M)
        if not (units and components and nets and tracks):
            raise ChoiceError(f"{path} lacks UNITS, COMPONENTS, NETS or Metal2 tracks")
        self.scale = int(units.group(1))
        self.places, self.masters, self.orients = {}, {}, {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
            self.places[name] = (int(x) / self.scale, int(y) / self.scale)
            self.masters[name] = master
            self.orients[name] = orient
        self.track_start = int(tracks.group(1)) / self.scale
        self.track_step = int(tracks.group(2)) / self.scale
        self.net_of, self.pins_of = {}, {}
        self.verticals = []
        for statement in re.split(r"\n\s*- ", nets.group(1)):
            head = statement.split(None, 1)
            if not head:
                continue
            name = head[0]
            body = statement.split("+", 1)[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", body)
            self.pins_of[name] = pins
            for instance, pin in pins:
                self.net_of[f"{instance}/{pin}"] = name
            if not TIE.fullmatch(name):
                self.verticals += self.metal2_verticals(statement)
        self.verticals.sort()
        self.vertical_x = [x for x, _, _ in self.verticals]
        self.read_lef(lef)
        say(f"read {path}: {len(self.places)} components, {len(self.pins_of)} nets")

    def metal2_verticals(self, statement):
        found = []
        for x, y, x_end, y_end in re.findall(r"Metal2 \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", statement):
            if x_end in ("*", x) and y_end != "*":
                low, high = sorted((int(y), int(y_end)))
                found.append((int(x) / self.scale, low / self.scale, high / self.scale))
        return found

    def read_lef(self, lef):
        self.sizes, self.pin_shapes = {}, {}
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
            self.sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
            self.pin_shapes[found.group(1)] = {
                pin.group(1): [tuple(map(float, rect)) for rect in
                               re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", found.group(2), re.S)}
        if "sg13g2_mux2_1" not in self.pin_shapes:
            raise ChoiceError(f"{lef} holds no sg13g2_mux2_1")

    def placed_shapes(self, cell, pin):
        """A pin's rectangles where the cell stands, in um."""
        master, (x, y), orient = self.masters[cell], self.places[cell], self.orients[cell]
        width, height = self.sizes[master]
        for x0, y0, x1, y1 in self.pin_shapes[master][pin]:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            yield x + x0, y + y0, x + x1, y + y1

    def open_tracks(self, cell, pin):
        """The Metal2 tracks over a pin that no other net's Metal2 crosses within the pin's height."""
        found = set()
        for x0, y0, x1, y1 in self.placed_shapes(cell, pin):
            track = math.ceil((x0 - self.track_start) / self.track_step - 1e-6)
            while self.track_start + track * self.track_step <= x1 + 1e-6:
                at = round(self.track_start + track * self.track_step, 3)
                index = bisect.bisect_left(self.vertical_x, at - 1e-3)
                crossed = False
                while index < len(self.verticals) and self.verticals[index][0] <= at + 1e-3:
                    crossed |= self.verticals[index][1] < y1 and self.verticals[index][2] > y0
                    index += 1
                if not crossed:
                    found.add(at)
                track += 1
        return found

    def where(self, instance):
        if instance not in self.places:
            raise ChoiceError(f"no component {instance}")
        return self.places[instance]

    def driver(self, net):
        for instance, pin in self.pins_of.get(net, []):
            if instance != "PIN" and pin in OUTPUTS:
                return instance
        raise ChoiceError(f"net {net} has no cell driver in the base")

    def tie(self, cell, pin):
        """1 or 0 for a pin on its cluster's high or low tie, else None."""
        found = TIE.fullmatch(self.net_of.get(f"{cell}/{pin}", ""))
        return None if found is None else int(found.group(1) == "high")

    def clock_gate(self, flop):
        """The clock gate above a flop, through the tree's buffers and inverters, or None for a free clock."""
        net = self.net_of.get(f"{flop}/CLK")
        for _ in range(64):
            driver = next(((instance, pin) for instance, pin in self.pins_of.get(net, [])
                           if instance != "PIN" and pin in OUTPUTS | {"GCLK"}), None)
            if driver is None:
                return None
            master = self.masters.get(driver[0], "")
            if re.match(r"sg13g2_(slgcp|lgcp)_", master):
                return plain(driver[0])
            if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
                return None
            net = self.net_of.get(f"{driver[0]}/A")
        return None

    def common_source(self, flops, depth=6):
        """The net nearest the D pins that every one of the flops' input cones holds, with its depth."""
        seen = []
        for flop in flops:
            found = {}
            front = [(self.net_of.get(f"{flop}/D"), 0)]
            while front:
                net, level = front.pop(0)
                if net is None or net in found:
                    continue
                found[net] = level
                driver = next((instance for instance, pin in self.pins_of.get(net, [])
                               if instance != "PIN" and pin in OUTPUTS), None)
                if driver is None or level >= depth or FLOP_MASTER.fullmatch(self.masters.get(driver, "")):
                    continue
                front += [(self.net_of.get(f"{driver}/{pin}"), level + 1) for pin in
                          self.pin_shapes.get(self.masters[driver], {}) if pin not in OUTPUTS | SUPPLIES]
            seen.append(found)
        common = [(max(found[net] for found in seen), net) for net in seen[0] if all(net in found for found in seen)]
        if not common:
            raise ChoiceError(f"the input cones of {len(flops)} flops share no net within {depth} cells")
        return min(common)[1]

    def registers(self):
        """Flops by register name: {register: {bit: flop}}."""
        found = {}
        for name, master in self.masters.items():
            if not FLOP_MASTER.fullmatch(master) or name.startswith("spare_"):
                continue
            stem = name.split("$", 1)[0]
            indexed = re.fullmatch(r"(.*)\\\[(\d+)\\\]", stem)
            register, bit = (indexed.group(1), int(indexed.group(2))) if indexed else (stem, 0)
            found.setdefault(register, {})[bit] = name
        return found


# spare cells

class Spares:
    """The base's spare gates, the roles each can take, and which of them this change has taken."""

    def __init__(self, layout, avoid=(), known=None):
        self.layout = layout
        self.used = set()
        if known is not None:
            self.cells, self.unusable = known.cells, known.unusable
            return
        self.cells = {}
        self.unusable = {}
        for name, master in layout.masters.items():
            found = SPARE.fullmatch(name)
            if found is None or master not in ROLES:
                continue
            self.cells[name] = found.group(1)
            blocked = [pin for pin in layout.pin_shapes.get(master, {}) if pin not in SUPPLIES
                       and not layout.open_tracks(name, pin)]
            if name in avoid:
                self.unusable[name] = "named on the command line"
            elif blocked:
                self.unusable[name] = f"no open Metal2 track over {', '.join(blocked)}"
        say(f"{len(self.cells)} spare gates, {len(self.cells) - len(self.unusable)} with every signal pin reachable")

    def roles(self, cell, wanted):
        """The ways a spare can act as a role: [(input pins, output pin)]."""
        master = self.layout.masters[cell]
        output = "X" if master in ("sg13g2_mux2_1", "sg13g2_buf_2") else "Y"
        found = []
        for role, pins, ties in ROLES[master]:
            if role != wanted:
                continue
            if all(self.layout.tie(cell, pin) == value for pin, value in ties.items()) \
                    and all(self.layout.tie(cell, pin) is not None for pin in pins):
                found.append((pins, output))
        return found

    def free(self, wanted, exclude=()):
        """Usable free spares that can take a role, in order of preference."""
        names = [name for name in self.cells if name not in self.used and name not in self.unusable
                 and name not in exclude and self.roles(name, wanted)]
        return sorted(names, key=lambda name: (PREFERENCE.index(self.layout.masters[name]), name))

    def nearest(self, wanted, point, exclude=()):
        names = self.free(wanted, exclude)
        if not names:
            raise ChoiceError(f"no free spare is left for a {wanted}")
        return min(names, key=lambda name: (distance(self.layout.where(name), point),
                                            PREFERENCE.index(self.layout.masters[name])))

    def bit_forms(self, exclude=()):
        """Disjoint ways to clear one bit, cluster by cluster: a mux2, or an inverter ahead of a NOR."""
        forms = []
        clusters = {}
        for name, cluster in self.cells.items():
            if name not in self.used and name not in self.unusable and name not in exclude:
                clusters.setdefault(cluster, []).append(name)
        for cluster, names in sorted(clusters.items()):
            names.sort(key=lambda name: (PREFERENCE.index(self.layout.masters[name]), name))
            taken = set()
            for name in names:
                if self.roles(name, "clear mux"):
                    forms.append(("mux2", (name,)))
                    taken.add(name)
            nors = [name for name in names if name not in taken and self.roles(name, "nor2")]
            for nor in nors:
                if nor in taken:
                    continue
                inverter = next((name for name in names if name not in taken and name != nor
                                 and self.roles(name, "inv")), None)
                if inverter is None:
                    break
                forms.append(("inverter and NOR", (inverter, nor)))
                taken |= {inverter, nor}
        return forms


# assignment

def matching(costs, limit):
    """A matching of every row to its own column with each cost within the limit, or None (augmenting paths)."""
    match = {}

    def augment(row, seen):
        for column, cost in enumerate(costs[row]):
            if cost <= limit and column not in seen:
                seen.add(column)
                if column not in match or augment(match[column], seen):
                    match[column] = row
                    return True
        return False

    for row in range(len(costs)):
        if not augment(row, set()):
            return None
    return {row: column for column, row in match.items()}


def least_sum(costs):
    """The assignment of rows to distinct columns with the least total cost (Hungarian method)."""
    rows, columns = len(costs), len(costs[0])
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    owner, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, step, next_column = owner[column], math.inf, 0
            for other in range(1, columns + 1):
                if not used[other]:
                    reduced = costs[current - 1][other - 1] - u[current] - v[other]
                    if reduced < least[other]:
                        least[other], way[other] = reduced, column
                    if least[other] < step:
                        step, next_column = least[other], other
            for other in range(columns + 1):
                if used[other]:
                    u[owner[other]] += step
                    v[other] -= step
                else:
                    least[other] -= step
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    return {owner[column] - 1: column - 1 for column in range(1, columns + 1) if owner[column]}


def assign_bits(layout, spares, flops, reach):
    """Forms for the bits: the least worst distance first, then the least total within the reach if it can be
    met, else within that worst distance. Returns ({bit: (form, cells)}, worst distance, forms in reach)."""
    bits = sorted(flops)
    forms = spares.bit_forms()
    if len(forms) < len(bits):
        raise ChoiceError(f"only {len(forms)} bit forms are left for {len(bits)} bits")
    far = [[max(distance(layout.where(cell), layout.where(flops[bit])) for cell in cells) for _, cells in forms]
           for bit in bits]
    in_reach = sum(1 for column in range(len(forms)) if any(far[row][column] <= reach for row in range(len(bits))))
    limits = sorted({value for row in far for value in row})
    low, high = 0, len(limits) - 1
    while low < high:
        middle = (low + high) // 2
        if matching(far, limits[middle]) is None:
            low = middle + 1
        else:
            high = middle
    worst = limits[low]
    bound = max(worst, reach)
    costs = [[far[row][column] + EXTRA_CELL_UM * (len(forms[column][1]) - 1) if far[row][column] <= bound
              else 1e9 for column in range(len(forms))] for row in range(len(bits))]
    chosen = least_sum(costs)
    if any(costs[row][column] >= 1e9 for row, column in chosen.items()):
        chosen = matching(far, worst)
    return {bits[row]: forms[column] for row, column in chosen.items()}, worst, in_reach


def group_buffers(layout, spares, loads):
    """Buffers for the clear, each driving at most the fanout limit, nearest the centre of the flops it serves:
    [(buffer, [bits], distance to that centre, centre)]. loads is {bit: flop}."""
    groups = []

    def split(bits):
        points = [layout.where(loads[bit]) for bit in bits]
        if len(bits) > FANOUT_LIMIT:
            spread_x = max(x for x, _ in points) - min(x for x, _ in points)
            spread_y = max(y for _, y in points) - min(y for _, y in points)
            axis = 0 if spread_x > spread_y else 1
            ordered = sorted(bits, key=lambda bit: layout.where(loads[bit])[axis])
            half = len(ordered) // 2
            split(ordered[:half])
            split(ordered[half:])
            return
        middle = centre(points)
        best = spares.nearest("buf", middle)
        spares.used.add(best)
        groups.append((best, sorted(bits), distance(layout.where(best), middle), middle))

    split(sorted(loads))
    return groups


# capacity

def capacity(layout, entries, reach, avoid):
    """Per register: whether a 16-bit clear finds every cell within the reach, its worst distance, and the number
    of bit forms within the reach."""
    registers = layout.registers()
    results = []
    known = Spares(layout, avoid)
    for entry in entries:
        name = entry["register"]
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if escaped not in registers:
            raise ChoiceError(f"the base has no register {name}")
        flops = {bit: registers[escaped][bit] for bit in entry["bits"] if bit in registers[escaped]}
        if len(flops) != len(entry["bits"]):
            raise ChoiceError(f"{name} lacks some of bits {entry['bits'][0]} to {entry['bits'][-1]}")
        spares = Spares(layout, known=known)
        chosen, worst, in_reach = assign_bits(layout, spares, flops, reach)
        for _, cells in chosen.values():
            spares.used.update(cells)
        loads = dict(flops)
        groups = group_buffers(layout, spares, loads)
        buffer_worst = max(group[2] for group in groups)
        two_cell = sum(1 for form, _ in chosen.values() if form != "mux2")
        clusters = sorted({spares.cells[cells[0]] for _, cells in chosen.values()})
        points = [layout.where(flop) for flop in flops.values()]
        span = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
        verdict = worst <= reach and buffer_worst <= reach
        gates = sorted({layout.clock_gate(flop) or "free" for flop in flops.values()})
        results.append({"register": name, "unit": entry["unit"], "bits": len(flops), "span_um": round(span, 1),
                        "forms_in_reach": in_reach, "worst_um": round(worst, 1), "buffers": len(groups),
                        "buffer_worst_um": round(buffer_worst, 1), "two_cell_bits": two_cell,
                        "clusters": clusters, "clock": ", ".join(gates), "met": verdict})
        say(f"{name}: {'met' if verdict else 'NOT met'}, worst {worst:.1f} um for the bits and {buffer_worst:.1f} um for "
            f"{len(groups)} buffers, {in_reach} bit forms within {reach:.0f} um, {two_cell} bits on two cells, "
            f"clusters {' '.join(clusters)}, clock {', '.join(gates)}")
    return results


def pick_registers(layout, skip, first):
    """The registers given first, then per unit another register: one of exactly 16 bits, the most compact if
    there are several, else the widest, with its 16 lowest bits."""
    registers_of = layout.registers()
    picks = []
    for name, reason in first.items():
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if escaped not in registers_of:
            raise ChoiceError(f"the base has no register {name}")
        picks.append({"unit": name.split(".", 1)[0], "register": name, "bits": sorted(registers_of[escaped])[:16],
                      "reason": reason})
    units = {}
    for register, bits in registers_of.items():
        if plain(register) in first:
            continue
        unit = register.split(".", 1)[0]
        units.setdefault(unit, []).append((register, bits))
    for unit, registers in sorted(units.items()):
        if unit in skip:
            continue

        def span(bits):
            points = [layout.where(flop) for flop in bits.values()]
            return (max(x for x, _ in points) - min(x for x, _ in points)) + \
                   (max(y for _, y in points) - min(y for _, y in points))

        exact = [(span(bits), register, bits) for register, bits in registers if sorted(bits) == list(range(16))]
        if exact:
            size, register, bits = min(exact)
            reason = (f"exactly 16 bits, the most compact of {len(exact)} such registers ({size:.0f} um of flop span)"
                      if len(exact) > 1 else "the unit's only register of exactly 16 bits")
        else:
            width, register, bits = max((len(bits), register, bits) for register, bits in registers)
            reason = f"no register of exactly 16 bits; the widest, {width} bits, of which the 16 lowest"
        picks.append({"unit": unit, "register": plain(register), "bits": sorted(bits)[:16], "reason": reason})
    return picks


def read_registers(path):
    import tomllib
    entries = tomllib.loads(Path(path).read_text()).get("register", [])
    if not entries:
        raise ChoiceError(f"{path} lists no register")
    for entry in entries:
        if not {"unit", "register", "bits", "reason"} <= set(entry):
            raise ChoiceError(f"{path}: an entry lacks unit, register, bits or reason")
        first, last = entry["bits"]
        entry["bits"] = list(range(first, last + 1))
    return entries


def write_registers(path, picks, skip, base):
    lines = [f"# Generated by scripts/layout/choose_spares.py pick from {Path(base).name}; do not edit.", ""]
    for unit, reason in skip.items():
        lines.append(f"# {unit} is left out: {reason}")
    lines.append("")
    for pick in picks:
        lines += ["[[register]]", f'unit = "{pick["unit"]}"', f'register = "{pick["register"]}"',
                  f'bits = [{pick["bits"][0]}, {pick["bits"][-1]}]', f'reason = "{pick["reason"]}"', ""]
    Path(path).write_text("\n".join(lines))
    say(f"wrote {path} with {len(picks)} registers")


# change

class Change:
    """Cuts and makes of a change file, and the spares it takes with their distances."""

    def __init__(self, layout, spares):
        self.layout, self.spares = layout, spares
        self.edits, self.listing, self.created = [], [], set()

    def take(self, cell, purpose, served):
        if cell in self.spares.used:
            raise ChoiceError(f"{cell} is taken twice")
        self.spares.used.add(cell)
        self.listing.append((cell, self.layout.masters[cell], self.spares.cells[cell],
                             distance(self.layout.where(cell), served), purpose))

    def connect(self, cell, pin, net):
        full = f"{cell}/{pin}"
        current = self.layout.net_of.get(full)
        if pin in OUTPUTS:
            if current is not None:
                raise ChoiceError(f"{full} drives {current} already")
            self.created.add(net)
            self.edits.append(("make", full, net, True, None))
            return
        if current is None or not TIE.fullmatch(current):
            raise ChoiceError(f"{full} is on {current}, not on its cluster's tie")
        if net not in self.layout.pins_of and net not in self.created:
            raise ChoiceError(f"no net {net}")
        self.edits.append(("cut", full, current, False, None))
        self.edits.append(("make", full, net, False, None))

    def gate(self, role, inputs, purpose, served):
        """Take the nearest spare that acts as a role, wire its inputs, and return its new output net."""
        cell = self.spares.nearest(role, served)
        pins, output = self.spares.roles(cell, role)[0]
        self.take(cell, purpose, served)
        for pin, net in zip(pins, inputs):
            self.connect(cell, pin, net)
        net = f"{cell}_{output.lower()}"
        self.connect(cell, output, net)
        return net, cell

    def revision(self, value):
        """Move each revision bit that differs from the value to the other cell of its pair."""
        bits = {}
        spare_pads = {"high": [], "low": []}
        for bit in range(8):
            high = REVISION_PAIR.format(bit=bit, side="high")
            low = REVISION_PAIR.format(bit=bit, side="low")
            nets = {"high": self.layout.net_of.get(f"{high}/L_HI"), "low": self.layout.net_of.get(f"{low}/L_LO")}
            if None in nets.values():
                raise ChoiceError(f"revision bit {bit} has an open cell in the base")
            spare = [side for side, net in nets.items() if net.endswith(f"bit{bit}_spare_{side}")]
            if len(spare) != 1:
                raise ChoiceError(f"revision bit {bit}: cannot tell which cell drives it")
            bits[bit] = ("low" if spare[0] == "high" else "high", nets)
            pin = f"{high}/L_HI" if spare[0] == "high" else f"{low}/L_LO"
            spare_pads[spare[0]].append(pin)
        for bit, (side, nets) in bits.items():
            wanted = "high" if value >> bit & 1 else "low"
            if wanted == side:
                continue
            pins = {"high": f"{REVISION_PAIR.format(bit=bit, side='high')}/L_HI",
                    "low": f"{REVISION_PAIR.format(bit=bit, side='low')}/L_LO"}
            pad = next((pin for pin in spare_pads[side] if not pin.startswith(f"u_config.u_revision.bit{bit}_")),
                       None)
            if pad is None:
                raise ChoiceError(f"revision bit {bit}: no unused {side} cell to copy a pad from")
            self.edits += [("cut", pins[side], nets[side], False, None),
                           ("cut", pins[wanted], nets[wanted], False, None),
                           ("make", pins[wanted], nets[side], False, None),
                           ("make", pins[side], f"u_config.u_revision.bit{bit}_spare_{side}", True, pad)]
            say(f"revision bit {bit} moves from its {side} cell to its {wanted} cell")

    def decode(self, terms):
        """An AND of terms (net, level) from two-input gates, nearest their drivers; returns an active-high net."""
        signals = [(net, level, self.layout.where(self.layout.driver(net))) for net, level in terms]
        while len(signals) > 1 or signals[0][1] == 0:
            if len(signals) == 1:
                net, _, place = signals.pop()
                net, cell = self.gate("inv", (net,), "clear, inverted to active high", place)
                signals.append((net, 1, self.layout.where(cell)))
                continue
            pairs = [(distance(a[2], b[2]), i, j) for i, a in enumerate(signals) for j, b in enumerate(signals)
                     if i < j and a[1] == b[1]]
            if not pairs:
                net, level, place = signals.pop()
                net, cell = self.gate("inv", (net,), f"{plain(net)} inverted", place)
                signals.append((net, 1 - level, self.layout.where(cell)))
                continue
            _, i, j = min(pairs)
            a, b = signals[i], signals[j]
            signals = [signal for k, signal in enumerate(signals) if k not in (i, j)]
            role = "nor2" if a[1] == 0 else "nand2"
            net, cell = self.gate(role, (a[0], b[0]), f"{role} of {plain(a[0])} and {plain(b[0])}",
                                  centre((a[2], b[2])))
            signals.append((net, 1 if role == "nor2" else 0, self.layout.where(cell)))
        return signals[0][0], signals[0][2]

    def clear(self, register, flops, source, reach):
        """Each bit loads clear ? 0 : old D, with the clear fanned out through buffers from the source net."""
        net, start = source
        old = {}
        for bit, flop in flops.items():
            old[bit] = self.layout.net_of.get(f"{flop}/D")
            if old[bit] is None:
                raise ChoiceError(f"{flop} has no D net")
        chosen, worst, in_reach = assign_bits(self.layout, self.spares, flops, reach)
        for _, cells in chosen.values():
            self.spares.used.update(cells)
        say(f"{register}: bit forms worst {worst:.1f} um, {in_reach} forms within {reach:.0f} um")
        groups = group_buffers(self.layout, self.spares, flops)
        for buffer, *_ in groups:
            self.spares.used.discard(buffer)
        for _, cells in chosen.values():
            self.spares.used.difference_update(cells)

        # trunk from the source towards the groups
        end = centre(middle for *_, middle in groups)
        steps = math.floor(distance(start, end) / TRUNK_STEP_UM)
        group_cells = {buffer for buffer, *_ in groups}
        for step in range(steps):
            fraction = (step + 1) / (steps + 1)
            point = (start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction)
            buffer = self.spares.nearest("buf", point, exclude=group_cells)
            self.take(buffer, f"clear trunk, stage {step + 1}", point)
            self.connect(buffer, "A", net)
            net = f"{buffer}_x"
            self.connect(buffer, "X", net)
        group_net = {}
        for buffer, bits, far, middle in groups:
            self.take(buffer, f"clear to bits {', '.join(map(str, bits))}", middle)
            self.connect(buffer, "A", net)
            self.connect(buffer, "X", f"{buffer}_x")
            group_net.update({bit: f"{buffer}_x" for bit in bits})

        # the bit gates
        for bit in sorted(flops):
            form, cells = chosen[bit]
            served = self.layout.where(flops[bit])
            flop_pin = f"{flops[bit]}/D"
            if form == "mux2":
                (mux,) = cells
                self.take(mux, f"{register}[{bit}], mux2", served)
                pins, output = self.spares.roles(mux, "clear mux")[0]
                self.connect(mux, pins[0], old[bit])
                self.connect(mux, pins[1], group_net[bit])
                new = f"{mux}_{output.lower()}"
                self.connect(mux, output, new)
            else:
                inverter, nor = cells
                self.take(inverter, f"{register}[{bit}], inverter", served)
                self.take(nor, f"{register}[{bit}], NOR", served)
                pins, output = self.spares.roles(inverter, "inv")[0]
                self.connect(inverter, pins[0], old[bit])
                inverted = f"{inverter}_{output.lower()}"
                self.connect(inverter, output, inverted)
                pins, output = self.spares.roles(nor, "nor2")[0]
                self.connect(nor, pins[0], inverted)
                self.connect(nor, pins[1], group_net[bit])
                new = f"{nor}_{output.lower()}"
                self.connect(nor, output, new)
            self.edits.append(("cut", flop_pin, old[bit], False, None))
            self.edits.append(("make", flop_pin, new, False, None))


def quoted(text):
    return f"'{text}'" if "\\" in text else f'"{text}"'


def write_change(path, change, title, base):
    lines = [f"# Generated by scripts/layout/choose_spares.py from {Path(base).name}; do not edit.",
             f"title = {quoted(title)}", ""]
    for kind in ("cut", "make"):
        for _, pin, net, new, pad in (edit for edit in change.edits if edit[0] == kind):
            lines += [f"[[{kind}]]", f"pin = {quoted(pin)}", f"net = {quoted(net)}"]
            if new and kind == "make":
                lines.append("new = true")
            if pad:
                lines.append(f"pad = {quoted(pad)}")
            lines.append("")
    Path(path).write_text("\n".join(lines))
    say(f"wrote {path}: {sum(edit[0] == 'cut' for edit in change.edits)} cuts, "
        f"{sum(edit[0] == 'make' for edit in change.edits)} makes, {len(change.listing)} spares")


def write_listing(path, change):
    lines = [f"{'spare':<26} {'master':<16} {'cluster':>7} {'distance um':>12}  use"]
    for name, master, cluster, far, purpose in change.listing:
        lines.append(f"{name:<26} {master:<16} {cluster:>7} {far:>12.1f}  {purpose}")
    Path(path).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)


# commands

def parse_term(text):
    found = re.fullmatch(r"(\S+)=([01])", text)
    if found is None:
        raise ChoiceError(f"term {text!r} is not NET=0 or NET=1")
    return found.group(1), int(found.group(2))


def run_clear(arguments):
    layout = Layout(arguments.base, arguments.lef)
    spares = Spares(layout, arguments.avoid)
    change = Change(layout, spares)
    if arguments.revision is not None:
        change.revision(int(arguments.revision, 0))
    registers = layout.registers()
    escaped = arguments.register.replace("[", "\\[").replace("]", "\\]")
    if escaped not in registers:
        raise ChoiceError(f"the base has no register {arguments.register}")
    first, last = arguments.bits
    flops = {bit: registers[escaped][bit] for bit in range(first, last + 1) if bit in registers[escaped]}
    if len(flops) != last - first + 1:
        raise ChoiceError(f"{arguments.register} lacks some of bits {first} to {last}")

    # The clear comes from a net of the base, from the source that another register's clear has in the base,
    # or from a decode of terms. A source behind an inverter is taken at the inverter's input, since a decode
    # ends active high there; the equivalence check confirms the polarity.
    if arguments.clear_like:
        like = registers.get(arguments.clear_like.replace("[", "\\[").replace("]", "\\]"))
        if not like:
            raise ChoiceError(f"the base has no register {arguments.clear_like}")
        arguments.clear_net = layout.common_source(like.values())
        driver = layout.driver(arguments.clear_net)
        if layout.masters[driver].startswith("sg13g2_inv_"):
            arguments.clear_net = layout.net_of[f"{driver}/A"]
        say(f"the clear of {arguments.clear_like} is {plain(arguments.clear_net)} in the base")
    if arguments.clear_net:
        if arguments.clear_net not in layout.pins_of:
            raise ChoiceError(f"the base has no net {arguments.clear_net}")
        source = (arguments.clear_net, layout.where(layout.driver(arguments.clear_net)))
    else:
        terms = [parse_term(term) for term in arguments.term]
        if not terms:
            raise ChoiceError("give --clear-net or at least one --term")
        source = change.decode(terms)
    change.clear(plain(arguments.register), flops, source, arguments.reach)
    write_change(arguments.out, change, arguments.title, arguments.base)
    write_listing(arguments.listing, change)
    worst = max(far for *_, far, purpose in change.listing if "trunk" not in purpose)
    say(f"worst distance of a bit cell or group buffer: {worst:.1f} um")
    return 0


def run_capacity(arguments):
    layout = Layout(arguments.base, arguments.lef)
    entries = read_registers(arguments.registers)
    results = capacity(layout, entries, arguments.reach, arguments.avoid)
    Path(arguments.out).write_text(json.dumps({"base": Path(arguments.base).name, "reach_um": arguments.reach,
                                               "registers": results}, indent=1) + "\n")
    met = sum(result["met"] for result in results)
    say(f"{met} of {len(results)} registers met within {arguments.reach:.0f} um, wrote {arguments.out}")
    least = min(results, key=lambda result: (result["met"], result["forms_in_reach"], -result["worst_um"]))
    say(f"least capacity: {least['register']} ({least['forms_in_reach']} forms, worst {least['worst_um']} um)")
    return 0 if met == len(results) or arguments.report_only else 1


def run_pick(arguments):
    layout = Layout(arguments.base, arguments.lef)
    skip = dict(item.split("=", 1) for item in arguments.skip)
    first = dict(item.split("=", 1) for item in arguments.first)
    picks = pick_registers(layout, skip, first)
    write_registers(arguments.out, picks, skip, arguments.base)
    for pick in picks:
        say(f"{pick['unit']}: {pick['register']}, {pick['reason']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("clear", "capacity", "pick"):
        command = commands.add_parser(name)
        command.add_argument("--base", required=True, help="the final DEF of the base")
        command.add_argument("--lef", required=True, help="the standard cells' LEF")
        command.add_argument("--out", required=True)
        command.add_argument("--reach", type=float, default=REACH_UM, help="um, cell origin to flop origin")
        command.add_argument("--avoid", action="append", default=[], help="a spare not to use; repeat")
    clear = commands.choices["clear"]
    clear.add_argument("--register", required=True, help="the register's name, as in the RTL hierarchy")
    clear.add_argument("--bits", type=int, nargs=2, default=(0, 15), metavar=("FIRST", "LAST"))
    clear.add_argument("--clear-net", help="a net of the base that is the clear, active high")
    clear.add_argument("--clear-like", help="a register whose clear in the base the new clear shares")
    clear.add_argument("--term", action="append", default=[], help="NET=LEVEL, a term of the decode; repeat")
    clear.add_argument("--revision", help="the new revision byte, such as 0x11")
    clear.add_argument("--title", required=True)
    clear.add_argument("--listing", required=True, help="the spares by type, cluster and distance")
    commands.choices["capacity"].add_argument("--registers", required=True, help="the register list")
    commands.choices["capacity"].add_argument("--report-only", action="store_true",
                                              help="exit 0 even where a register is not met")
    commands.choices["pick"].add_argument("--skip", action="append", default=[], help="UNIT=REASON; repeat")
    commands.choices["pick"].add_argument("--first", action="append", default=[],
                                          help="REGISTER=REASON, listed ahead of the units' own; repeat")
    arguments = parser.parse_args()
    try:
        return {"clear": run_clear, "capacity": run_capacity, "pick": run_pick}[arguments.command](arguments)
    except ChoiceError as problem:
        say(f"FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
