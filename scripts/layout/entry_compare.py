#!/usr/bin/env python3
"""Clock entry comparison of two DEF files"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TAG = "entry_compare"
ENTRY_PREFIX = "u_clock_entry."
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
REPORTED = 20
READ_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "FILLS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS")
HEADER = re.compile(r"(VERSION \S+|DIVIDERCHAR \S+|BUSBITCHARS \S+|DESIGN \S+|TECHNOLOGY \S+|END DESIGN|"
                    r"TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER .+|GCELLGRID [XY] -?\d+ DO \d+ STEP \d+)( ;)?")


def say(text):
    print(f"{TAG}: {text}", flush=True)


class Unreadable(Exception):
    pass


class Views:
    """Cell sizes in um, layer names and via names of the LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.layers = set()
        self.vias = set()
        for path in paths:
            name = None
            for line in Path(path).read_text(errors="replace").splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    self.sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
                elif len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                    self.layers.add(words[1])
                elif len(words) >= 2 and words[0].upper() == "VIA":
                    self.vias.add(words[1])
        for what, found in (("MACRO with a SIZE", self.sizes), ("LAYER", self.layers), ("VIA", self.vias)):
            if not found:
                raise Unreadable(f"no {what} in the LEF files")


def entry_rows(path):
    """The rows of entry.tcl as lists of (instance, gap in sites), its numbers resolved."""
    text = Path(path).read_text()
    numbers = dict(re.findall(r"^set (entry_\w+) (\d+)\s*$", text, re.M))
    start = re.search(r"^set entry_rows \{", text, re.M)
    if not start:
        raise Unreadable(f"{path} sets no entry_rows")
    depth = 1
    position = start.end()
    while depth:
        if position >= len(text):
            raise Unreadable(f"entry_rows in {path} is not closed")
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    rows = []
    for body in re.findall(r"\{([^{}]*)\}", text[start.end():position - 1]):
        words = body.split()
        if len(words) % 2:
            raise Unreadable(f"a row of entry_rows in {path} is not instance and gap pairs")
        row = []
        for name, gap in zip(words[::2], words[1::2]):
            if gap.startswith("$"):
                if gap[1:] not in numbers:
                    raise Unreadable(f"entry.tcl does not set {gap[1:]}")
                gap = numbers[gap[1:]]
            if not gap.isdigit():
                raise Unreadable(f"gap {gap} of {name} in {path} is not a number")
            row.append((name, int(gap)))
        rows.append(row)
    if not rows:
        raise Unreadable(f"entry_rows in {path} holds no row")
    return rows


class Statements:
    """The tokens of one DEF section, statement by statement, with the line each starts on."""

    def __init__(self, lines, first_line, name):
        self.name = name
        self.items = []
        tokens = []
        start = None
        for number, line in enumerate(lines, first_line):
            for token in line.split():
                if start is None:
                    start = number
                if token == ";":
                    self.items.append((start, tokens))
                    tokens = []
                    start = None
                elif token.endswith(";"):
                    tokens.append(token[:-1])
                    self.items.append((start, tokens))
                    tokens = []
                    start = None
                else:
                    tokens.append(token)
        if tokens:
            raise Unreadable(f"{name} ends inside a statement that starts on line {start}")


def number(token, line):
    if not re.fullmatch(r"-?\d+", token):
        raise Unreadable(f"statement at line {line}: {token} is not an integer")
    return int(token)


def expect(tokens, index, word, line):
    if index >= len(tokens) or tokens[index] != word:
        found = tokens[index] if index < len(tokens) else "the end"
        raise Unreadable(f"statement at line {line}: {word} expected, {found} found")
    return index + 1


class Layout:
    """The parts of a DEF that the entry comparison reads, in database units."""

    def __init__(self, path, views):
        self.path = path
        self.views = views
        lines = Path(path).read_text(errors="replace").splitlines()
        self.units = None
        self.die = None
        self.rows = []
        self.skipped = []
        sections = {}
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words or words[0].startswith("#") or HEADER.fullmatch(lines[index].strip()):
                pass
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                self.units = number(words[3], index + 1)
            elif words[:1] == ["DIEAREA"]:
                found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", lines[index].strip())
                if not found:
                    raise Unreadable(f"line {index + 1}: DIEAREA is not one box")
                self.die = tuple(int(value) for value in found.groups())
            elif words[:1] == ["ROW"]:
                found = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                     lines[index].strip())
                if not found:
                    raise Unreadable(f"line {index + 1}: ROW not read")
                name, site, x, y, orient, across, up, step_x, step_y = found.groups()
                self.rows.append((name, site, int(x), int(y), orient, int(across), int(up), int(step_x), int(step_y)))
            elif words[0] in READ_SECTIONS + SKIPPED_SECTIONS:
                end = index + 1
                while end < len(lines) and lines[end].strip() != f"END {words[0]}":
                    end += 1
                if end == len(lines):
                    raise Unreadable(f"{words[0]} has no END")
                if words[0] in SKIPPED_SECTIONS:
                    self.skipped.append(words[0])
                elif len(words) != 3 or words[0] in sections:
                    raise Unreadable(f"line {index + 1}: {lines[index].strip()} not read")
                else:
                    sections[words[0]] = (Statements(lines[index + 1:end], index + 2, words[0]),
                                          number(words[1], index + 1))
                index = end
            else:
                raise Unreadable(f"line {index + 1}: {lines[index].strip()[:60]} not read")
            index += 1
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die), ("ROW", self.rows or None)):
            if value is None:
                raise Unreadable(f"{path} has no {name}")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in sections:
                raise Unreadable(f"{path} has no {name} section")
            statements, count = sections[name]
            if len(statements.items) != count:
                raise Unreadable(f"{path}: {name} announces {count} statements and holds {len(statements.items)}")
        self.vias = set(views.vias)
        if "VIAS" in sections:
            for line, tokens in sections["VIAS"][0].items:
                if len(tokens) < 2 or tokens[0] != "-":
                    raise Unreadable(f"statement at line {line}: a via does not start with - name")
                self.vias.add(tokens[1])
        self.components = self.read_all(sections["COMPONENTS"][0], self.read_component)
        self.pins = self.read_all(sections["PINS"][0], self.read_pin)
        self.nets = self.read_all(sections["NETS"][0], self.read_net)

    @staticmethod
    def read_all(statements, reader):
        found = {}
        for line, tokens in statements.items:
            try:
                name, value = reader(line, tokens)
            except (IndexError, ValueError):
                raise Unreadable(f"statement at line {line}: {statements.name} statement ends early or is not read")
            if name in found:
                raise Unreadable(f"statement at line {line}: {name} is listed twice")
            found[name] = value
        return found

    @staticmethod
    def read_component(line, tokens):
        if len(tokens) < 3 or tokens[0] != "-":
            raise Unreadable(f"statement at line {line}: a component does not start with - name master")
        name, master = tokens[1], tokens[2]
        place = None
        index = 3
        while index < len(tokens):
            index = expect(tokens, index, "+", line)
            word = tokens[index] if index < len(tokens) else ""
            if word in PLACEMENTS:
                index = expect(tokens, index + 1, "(", line)
                x, y = number(tokens[index], line), number(tokens[index + 1], line)
                index = expect(tokens, index + 2, ")", line)
                place = (word, x, y, tokens[index])
                index += 1
            elif word == "UNPLACED":
                index += 1
            elif word in ("SOURCE", "WEIGHT", "REGION"):
                index += 2
            else:
                raise Unreadable(f"statement at line {line}: component option {word} not read")
        return name, (master, place)

    @staticmethod
    def read_pin(line, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"statement at line {line}: a pin does not start with - name")
        pin = {"net": None, "use": "SIGNAL", "shapes": []}
        index = 2
        while index < len(tokens):
            index = expect(tokens, index, "+", line)
            word = tokens[index] if index < len(tokens) else ""
            if word in ("NET", "DIRECTION", "USE"):
                pin[word.lower()] = tokens[index + 1]
                index += 2
            elif word in ("SPECIAL", "PORT"):
                pin["shapes"].append((word,))
                index += 1
            elif word == "LAYER":
                layer = tokens[index + 1]
                index = expect(tokens, index + 2, "(", line)
                box = [number(tokens[index], line), number(tokens[index + 1], line)]
                index = expect(tokens, index + 2, ")", line)
                index = expect(tokens, index, "(", line)
                box += [number(tokens[index], line), number(tokens[index + 1], line)]
                index = expect(tokens, index + 2, ")", line)
                pin["shapes"].append(("LAYER", layer, tuple(box)))
            elif word in PLACEMENTS:
                index = expect(tokens, index + 1, "(", line)
                x, y = number(tokens[index], line), number(tokens[index + 1], line)
                index = expect(tokens, index + 2, ")", line)
                pin["shapes"].append((word, x, y, tokens[index]))
                index += 1
            else:
                raise Unreadable(f"statement at line {line}: pin option {word} not read")
        if pin["net"] is None:
            raise Unreadable(f"statement at line {line}: pin {tokens[1]} names no net")
        return tokens[1], pin

    def read_net(self, line, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"statement at line {line}: a net does not start with - name")
        name = tokens[1]
        net = {"use": "SIGNAL", "terms": [], "wires": []}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Unreadable(f"statement at line {line}: connection of net {name} not read")
            net["terms"].append((tokens[index + 1], tokens[index + 2]))
            index += 4
        while index < len(tokens):
            index = expect(tokens, index, "+", line)
            word = tokens[index] if index < len(tokens) else ""
            if word == "USE":
                net["use"] = tokens[index + 1]
                index += 2
            elif word in ("SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(tokens, index + 1, net["wires"], line)
            else:
                raise Unreadable(f"statement at line {line}: net option {word} of {name} not read")
        return name, net

    def read_wiring(self, tokens, index, wires, line):
        """Each NEW part of a wiring as (layer, elements), with * put back as the coordinate it repeats."""
        while True:
            layer = tokens[index]
            if layer not in self.views.layers:
                raise Unreadable(f"statement at line {line}: wiring on {layer}, which the LEF does not define")
            index += 1
            elements = []
            x = y = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                word = tokens[index]
                if word == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise Unreadable(f"statement at line {line}: routing point ( {' '.join(values)} ) not read")
                    x = x if values[0] == "*" else number(values[0], line)
                    y = y if values[1] == "*" else number(values[1], line)
                    if x is None or y is None:
                        raise Unreadable(f"statement at line {line}: routing point repeats a coordinate that was not given")
                    elements.append(("point", x, y) + tuple(number(v, line) for v in values[2:]))
                    index = close + 1
                elif word == "RECT":
                    index = expect(tokens, index + 1, "(", line)
                    box = tuple(number(tokens[index + k], line) for k in range(4))
                    index = expect(tokens, index + 4, ")", line)
                    if x is None:
                        raise Unreadable(f"statement at line {line}: RECT before any routing point")
                    elements.append(("rect", x, y, box))
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    elements.append((word.lower(), tokens[index + 1]))
                    index += 2
                elif word == "TAPER":
                    elements.append(("taper",))
                    index += 1
                elif word == "VIRTUAL":
                    raise Unreadable(f"statement at line {line}: VIRTUAL routing points are not read")
                elif word in self.vias and x is not None:
                    orient = None
                    if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = tokens[index + 1]
                        index += 1
                    elements.append(("via", x, y, word, orient))
                    index += 1
                else:
                    raise Unreadable(f"statement at line {line}: routing element {word} not read")
            if not elements:
                raise Unreadable(f"statement at line {line}: a wire on {layer} has no points")
            wires.append((layer, tuple(elements)))
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def site_and_row(self):
        """Site width and row height in database units, from the rows."""
        steps = {row[7] for row in self.rows}
        heights = sorted({row[3] for row in self.rows})
        pitches = {b - a for a, b in zip(heights, heights[1:])}
        if len(steps) != 1 or len(pitches) != 1:
            raise Unreadable(f"{self.path}: rows of several site widths or heights")
        return steps.pop(), pitches.pop()


def extent(elements):
    """Boxes of the pieces of one wire part: each segment between two points, each via and each patch."""
    pieces = []
    last = None
    for element in elements:
        if element[0] == "point":
            point = element[1:3]
            if last is not None:
                pieces.append(("segment", (min(last[0], point[0]), min(last[1], point[1]),
                                           max(last[0], point[0]), max(last[1], point[1]))))
            last = point
        elif element[0] == "via":
            pieces.append(("via " + element[3], (element[1], element[2], element[1], element[2])))
        elif element[0] == "rect":
            x, y, (a, b, c, d) = element[1], element[2], element[3]
            pieces.append(("patch", (x + a, y + b, x + c, y + d)))
    if not pieces and last is not None:
        pieces.append(("point", (last[0], last[1], last[0], last[1])))
    return pieces


def inside(piece, box):
    """Whether a piece reaches into the open box; a piece along its edge does not."""
    for low, high, box_low, box_high in ((piece[0], piece[2], box[0], box[2]), (piece[1], piece[3], box[1], box[3])):
        if low == high:
            if not box_low < low < box_high:
                return False
        elif max(low, box_low) >= min(high, box_high):
            return False
    return True


class Entry:
    """The clock entry of one layout: cells, rows box, own nets and clock pins."""

    def __init__(self, layout, rows):
        self.layout = layout
        self.faults = []
        self.cells = {name: value for name, value in layout.components.items() if name.startswith(ENTRY_PREFIX)}
        self.clock_pins = {name for name, pin in layout.pins.items()
                           if pin["net"] in layout.nets and layout.nets[pin["net"]]["use"] == "CLOCK"}
        # Synthesis numbers the internal nets afresh, so own nets are matched by their connections.
        self.nets = {}
        self.own_names = set()
        for name, net in layout.nets.items():
            terms = net["terms"]
            if terms and all((inst == "PIN" and pin in self.clock_pins) or inst.startswith(ENTRY_PREFIX)
                             for inst, pin in terms):
                key = name if name in self.clock_pins else " ".join(f"{inst}/{pin}" for inst, pin in sorted(terms))
                self.nets[key] = net
                self.own_names.add(name)
        self.box = self.rows_box(rows)

    def size(self, name):
        sizes = self.layout.views.sizes
        master, place = self.layout.components[name]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = (round(value * self.layout.units) for value in sizes[master])
        if place and place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    def rows_box(self, rows):
        """The box of entry.tcl's rows, from the lowest row up; each cell is held to its row, gap and order."""
        site, pitch = self.layout.site_and_row()
        core_y = min(row[3] for row in self.layout.rows)
        first = rows[0][0][0]
        if first not in self.cells or self.cells[first][1] is None:
            raise Unreadable(f"{self.layout.path}: the entry's first cell {first} is missing or unplaced")
        left = self.cells[first][1][1] - rows[0][0][1] * site
        right = left
        for index, row in enumerate(rows):
            x = left
            y = core_y + index * pitch
            orient = "FS" if index % 2 else "N"
            for name, gap in row:
                x += gap * site
                cell = self.cells.get(name)
                if cell is None or cell[1] is None:
                    self.faults.append(f"entry cell {name} is missing or unplaced")
                    continue
                if cell[1][1:] != (x, y, orient):
                    self.faults.append(f"entry cell {name} is at {cell[1][1:]}, where entry.tcl's rows put "
                                       f"{(x, y, orient)}")
                x += self.size(name)[0]
            right = max(right, x)
        return (left, core_y, right, core_y + len(rows) * pitch)

    def inside_rows(self, fill_masters):
        """Other components inside the rows box: fill cells by placement, and every other cell."""
        fills, others = {}, []
        for name, (master, place) in self.layout.components.items():
            if name in self.cells or place is None:
                continue
            width, height = self.size(name)
            if inside((place[1], place[2], place[1] + width, place[2] + height), self.box):
                if master in fill_masters:
                    fills[name] = (master, place)
                else:
                    others.append((name, master, tuple(place[1:3])))
        return fills, others

    def pieces_in_box(self):
        """Pieces of other nets inside the box, counted by net, layer and kind."""
        counts = Counter()
        for name, net in self.layout.nets.items():
            if name in self.own_names:
                continue
            for layer, elements in net["wires"]:
                for kind, piece in extent(elements):
                    if inside(piece, self.box):
                        counts[(name, layer, kind)] += 1
        return counts


def differ(what, a, b):
    return f"{what}: {a} in the reference, {b} in the new layout"


def placements(cells):
    """Master, location and orientation of each cell; PLACED, FIRM or FIXED is the database's own state."""
    return {name: (master, place[1:] if place else None) for name, (master, place) in cells.items()}


def pin_place(pin):
    """A pin with its placement state left out, as for cells."""
    shapes = [("placed",) + shape[1:] if shape and shape[0] in PLACEMENTS else shape for shape in pin["shapes"]]
    return dict(pin, shapes=shapes)


def compare_items(reference, new, label):
    """Items of two name maps that differ or that only one holds."""
    return [differ(f"{label} {name}", reference.get(name), new.get(name))
            for name in sorted(set(reference) | set(new)) if reference.get(name) != new.get(name)]


def compare_nets(reference, new):
    differences = []
    for name in sorted(set(reference.nets) | set(new.nets)):
        a, b = reference.nets.get(name), new.nets.get(name)
        if a is None or b is None:
            differences.append(differ(f"net {name}", "an entry net" if a else "absent or not an entry net",
                                      "an entry net" if b else "absent or not an entry net"))
            continue
        if sorted(a["terms"]) != sorted(b["terms"]) or a["use"] != b["use"]:
            differences.append(differ(f"net {name} connections", sorted(a["terms"]), sorted(b["terms"])))
        wires_a, wires_b = Counter(a["wires"]), Counter(b["wires"])
        if wires_a != wires_b:
            only_a = list((wires_a - wires_b).elements())
            only_b = list((wires_b - wires_a).elements())
            differences.append(differ(f"net {name} wires", f"{len(only_a)} parts of its own, such as {only_a[:1]}",
                                      f"{len(only_b)} parts of its own, such as {only_b[:1]}"))
    return differences


def rows_under(entry):
    box = entry.box
    return [row for row in entry.layout.rows
            if box[1] <= row[3] < box[3] and row[2] < box[2] and row[2] + row[5] * row[7] > box[0]]


def fill_masters():
    text = (ROOT / "flow" / "pce" / "setup.tcl").read_text()
    found = re.search(r"^set fill_cells \{([^}]*)\}", text, re.M)
    if not found:
        raise Unreadable("setup.tcl sets no fill_cells")
    return set(found.group(1).split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="release 1.1's final DEF")
    parser.add_argument("new", help="the DEF to compare with it")
    parser.add_argument("--entry", default=str(ROOT / "flow" / "pce" / "entry.tcl"), help="the entry's placement script")
    parser.add_argument("--lef", action="append", help="technology or cell LEF; repeat; default the flow's views")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef
        if not lefs:
            # read the views of both parts, since pce_long's layout is compared with release 1.1's
            lefs = []
            for part in ("", "long"):
                result = subprocess.run(["tclsh", str(ROOT / "flow" / "pce" / "views.tcl"), "lef"],
                                        capture_output=True, text=True, cwd=ROOT,
                                        env={**os.environ, "PCE_VARIANT": part})
                if result.returncode:
                    raise Unreadable(f"views.tcl gave no LEF list: {result.stderr.strip()}")
                lefs += [lef for lef in result.stdout.split() if lef not in lefs]
        views = Views(lefs)
        rows = entry_rows(arguments.entry)
        say(f"entry.tcl: {len(rows)} rows, {sum(len(row) for row in rows)} cells")
        entries = []
        for path in (arguments.reference, arguments.new):
            say(f"reading {path}")
            layout = Layout(path, views)
            entry = Entry(layout, rows)
            say(f"  sections not read: {' '.join(layout.skipped) or 'none'}")
            say(f"  {len(layout.components)} components, {len(layout.nets)} nets; entry: {len(entry.cells)} cells, "
                f"{len(entry.nets)} own nets, clock pins {' '.join(sorted(entry.clock_pins))}")
            say(f"  rows box ({entry.box[0] / layout.units:.2f}, {entry.box[1] / layout.units:.2f}) to "
                f"({entry.box[2] / layout.units:.2f}, {entry.box[3] / layout.units:.2f}) um")
            entries.append(entry)
    except (Unreadable, OSError) as problem:
        say(f"FAIL, cannot compare: {problem}")
        return 2

    reference, new = entries
    try:
        fills = fill_masters()
        inside_a, inside_b = reference.inside_rows(fills), new.inside_rows(fills)
    except Unreadable as problem:
        say(f"FAIL, cannot compare: {problem}")
        return 2

    # each group's differences, then a verdict
    groups = [
        ("rows", ([differ("rows box", reference.box, new.box)] if reference.box != new.box else [])
         + ([differ("rows under the entry", rows_under(reference), rows_under(new))]
            if rows_under(reference) != rows_under(new) else [])
         + [f"reference: {fault}" for fault in reference.faults] + [f"new: {fault}" for fault in new.faults]),
        ("cells", compare_items(placements(reference.cells), placements(new.cells), "cell")),
        ("own nets", compare_nets(reference, new)),
        ("clock pins", compare_items({name: pin_place(reference.layout.pins[name]) for name in reference.clock_pins},
                                     {name: pin_place(new.layout.pins[name]) for name in new.clock_pins}, "pin")),
        ("other cells", [f"new: {name} ({master}) at {place} lies inside the entry's rows, where the reference "
                         f"has no such cell" for name, master, place in inside_b[1]
                         if (master, place) not in {(m, p) for _, m, p in inside_a[1]}]),
    ]
    counts = {"rows": f"{len(rows_under(reference))} rows under the box",
              "cells": f"{len(reference.cells)} cells",
              "own nets": f"{len(reference.nets)} nets: {' '.join(sorted(reference.own_names))}",
              "clock pins": " ".join(sorted(reference.clock_pins)),
              "other cells": f"{len(inside_a[1])} in the reference, {len(inside_b[1])} in the new layout: "
                             + ", ".join(f"{name} ({master})" for name, master, _ in inside_a[1] + inside_b[1])}
    failed = 0
    for name, differences in groups:
        say(f"{name:<12} {'pass' if not differences else 'FAIL'}, {counts[name]}")
        for line in differences[:REPORTED]:
            say("    " + line)
        if len(differences) > REPORTED:
            say(f"    and {len(differences) - REPORTED} more")
        failed += bool(differences)

    # fill and placement states, reported without a verdict
    say(f"fill cells in the rows, reported and not judged since fill carries no signal: {len(inside_a[0])} in the "
        f"reference, {len(inside_b[0])} in the new layout")
    for name in sorted(set(reference.cells) & set(new.cells)):
        state_a, state_b = reference.cells[name][1], new.cells[name][1]
        if state_a and state_b and state_a[0] != state_b[0]:
            say(f"placement state of {name}: {state_a[0]} in the reference, {state_b[0]} in the new layout")

    # other nets inside the box, reported without a verdict
    pieces_a, pieces_b = reference.pieces_in_box(), new.pieces_in_box()
    say("other nets' wires inside the rows box, reported and not judged:")
    say(f"    {'layer':<10} {'reference':>10} {'new':>10}")
    for layer in sorted({key[1] for key in set(pieces_a) | set(pieces_b)}):
        say(f"    {layer:<10} {sum(v for k, v in pieces_a.items() if k[1] == layer):>10} "
            f"{sum(v for k, v in pieces_b.items() if k[1] == layer):>10}")
    nets_a = sorted({key[0] for key in pieces_a})
    nets_b = sorted({key[0] for key in pieces_b})
    say(f"    reference nets: {' '.join(nets_a) or 'none'}")
    if nets_b != nets_a:
        say(f"    new nets: {' '.join(nets_b) or 'none'}")
    changed = sorted({key for key in set(pieces_a) | set(pieces_b) if pieces_a[key] != pieces_b[key]})
    for name, layer, kind in changed[:REPORTED]:
        say(f"    {name} {layer} {kind}: reference {pieces_a[(name, layer, kind)]}, new {pieces_b[(name, layer, kind)]}")
    if len(changed) > REPORTED:
        say(f"    and {len(changed) - REPORTED} more")
    say(f"    {len(changed)} net, layer and kind counts differ")

    say("PASS" if not failed else f"FAIL, {failed} groups")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
