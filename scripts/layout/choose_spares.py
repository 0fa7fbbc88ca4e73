#!/usr/bin/env python3
"""Spare cells for the spacing count clear"""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

TAG = "choose_spares"
COUNT_BITS = 16
COUNT_FLOP = "u_capture.spacing_count\\[{bit}\\]$_DFFE_PP0P_"

# Nets of release 1.3's final netlist that the clear reuses (see the run record's netlist difference):
# _02027_ is NAND2 of the DECODE-state write and ~access_sine, so it is low on register_write; _02045_ is high
# unless address bits 15:8 are 0, _02034_ high unless bits 7:4 are 0; net7011 is capture_valid behind two
# inverters and two buffers, and _00108_ the Q of the spacing_ready register, which holds the ready flag
# inverted (it resets to 0 for a ready of 1).
REGISTER_WRITE_LOW = "_02027_"
HIGH_BYTE_SET = "_02045_"
BITS_7_4_SET = "_02034_"
ADDRESS = "u_config.request_address\\[{bit}\\]"
CAPTURE_VALID = "net7011"
NOT_READY = "_00108_"

# the revision byte to 0x02, as in the trial change
REVISION = [
    ("cut", "u_config.u_revision.bit0_high/L_HI", "_00241_"),
    ("cut", "u_config.u_revision.bit0_low/L_LO", "u_config.u_revision.bit0_spare_low"),
    ("make", "u_config.u_revision.bit0_low/L_LO", "_00241_"),
    ("make", "u_config.u_revision.bit0_high/L_HI", "u_config.u_revision.bit0_spare_high", "u_config.u_revision.bit1_high/L_HI"),
    ("cut", "u_config.u_revision.bit1_low/L_LO", "_00242_"),
    ("cut", "u_config.u_revision.bit1_high/L_HI", "u_config.u_revision.bit1_spare_high"),
    ("make", "u_config.u_revision.bit1_high/L_HI", "_00242_"),
    ("make", "u_config.u_revision.bit1_low/L_LO", "u_config.u_revision.bit1_spare_low", "u_config.u_revision.bit0_low/L_LO"),
]

# Forms of one count bit, D = old D and not clear: a mux2 with A1 left on its low tie, or an inverter
# ahead of a nor2, or ahead of an a21oi whose A2 stays on its high tie. The o21ai inverts with A2 and B1
# left on their ties.
BIT_FORMS = [
    ("mux2", [("mux2", "A0", "old"), ("mux2", "S", "clear"), ("mux2", "X", "D")]),
    ("inv and nor2", [("inv_0", "A", "old"), ("inv_0", "Y", "inverted"), ("nor2_0", "A", "inverted"),
                      ("nor2_0", "B", "clear"), ("nor2_0", "Y", "D")]),
    ("inv and nor2", [("inv_1", "A", "old"), ("inv_1", "Y", "inverted"), ("nor2_1", "A", "inverted"),
                      ("nor2_1", "B", "clear"), ("nor2_1", "Y", "D")]),
    ("o21ai and a21oi", [("o21ai", "A1", "old"), ("o21ai", "Y", "inverted"), ("a21oi", "A1", "inverted"),
                         ("a21oi", "B1", "clear"), ("a21oi", "Y", "D")]),
]
# the decode as gates of two inputs
NOR2 = [("nor2_0", ("A", "B"), "Y"), ("nor2_1", ("A", "B"), "Y"), ("o21ai", ("A1", "A2"), "Y"), ("a21oi", ("A1", "B1"), "Y")]
NAND2 = [("nand2_0", ("A", "B"), "Y"), ("nand2_1", ("A", "B"), "Y")]
INVERTER = [("inv_0", ("A",), "Y"), ("inv_1", ("A",), "Y"), ("nand2_0", ("A",), "Y"), ("nand2_1", ("A",), "Y")]
DECODE = [
    ("bits 2 and 0 low", "address bits 2 and 0 not both set", NAND2, ("a2", "a0")),
    ("low bits", "address bits 2:0 are 0x5", NOR2, ("bits 2 and 0 low", "a1")),
    ("high", "register write, address bits 15:8 zero", NOR2, ("write low", "bits 15:8 set")),
    ("middle", "address bits 7:3 zero", NOR2, ("bits 7:4 set", "a3")),
    ("upper", "not (write and bits 15:3 zero)", NAND2, ("high", "middle")),
    ("low inverse", "address bits 2:0 are not 0x5", INVERTER, ("low bits",)),
    ("clear", "spacing_clear", NOR2, ("upper", "low inverse")),
]

# The stage holds every other net's wires, so each signal pin of a spare that the change uses needs a Metal2
# track over it that no other net's Metal2 crosses; runs change_1 to change_3 failed on four such pins. The buf of cluster 25 was reachable, but its new wire ended within Metal1 spacing of the cluster's
# tie wire in run change_1.
AVOID = {
    "spare_25_buf": "A within Metal1 spacing of spare_25_high (run change_1)",
}

EXTRA_CELL_UM = 40.0
FANOUT_LIMIT = 8
TRUNK_STEP_UM = 350.0

MASTERS = {"inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1", "nand2_0": "sg13g2_nand2_1",
           "nand2_1": "sg13g2_nand2_1", "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
           "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_2"}
OUTPUTS = {"Y", "X"}


class ChoiceError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


# layout

class Layout:
    """Places and masters of the components, and the pins of the nets that the change touches."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if units is None:
            raise ChoiceError(f"{path} has no UNITS")
        self.scale = int(units.group(1))
        self.places = {}
        self.masters = {}
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                             components.group(1), re.M):
            self.places[name] = (int(x) / self.scale, int(y) / self.scale)
            self.masters[name] = master
        self.orients = dict(re.findall(r"^\s*- (spare_\S+) \S+ .*?\+ FIXED \( -?\d+ -?\d+ \) (\S+)",
                                       components.group(1), re.M))
        tracks = re.search(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text, re.M)
        if tracks is None:
            raise ChoiceError(f"{path} has no Metal2 tracks")
        self.track_start, self.track_step = int(tracks.group(1)) / self.scale, int(tracks.group(2)) / self.scale
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        self.net_of = {}
        self.nets = set()
        self.verticals = []
        for statement in re.split(r"\n\s*- ", nets.group(1)):
            head = statement.split(None, 1)
            if not head:
                continue
            name = head[0]
            self.nets.add(name)
            if not re.fullmatch(r"spare_\d\d_(high|low)", name):
                self.verticals += self.metal2_verticals(statement)
            body = statement.split("+", 1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                self.net_of[f"{instance}/{pin}"] = name
        self.verticals.sort()
        self.vertical_x = [x for x, _, _ in self.verticals]
        say(f"read {path}: {len(self.places)} components, {len(self.nets)} nets")

    def metal2_verticals(self, statement):
        found = []
        for x, y, x_end, y_end in re.findall(r"Metal2 \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", statement):
            if x_end in ("*", x) and y_end != "*":
                low, high = sorted((int(y), int(y_end)))
                found.append((int(x) / self.scale, low / self.scale, high / self.scale))
        return found

    def read_pins(self, lef):
        """Pin rectangles of each master, from the cells' LEF."""
        self.sizes, self.pin_shapes = {}, {}
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
            self.sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
            self.pin_shapes[found.group(1)] = {
                pin.group(1): [tuple(map(float, rect)) for rect in
                               re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", found.group(2), re.S)}

    def open_tracks(self, cell, pin):
        """The Metal2 tracks over a pin that no other net's Metal2 crosses within the pin's height."""
        master, (x, y), orient = self.masters[cell], self.places[cell], self.orients[cell]
        width, height = self.sizes[master]
        found = set()
        for x0, y0, x1, y1 in self.pin_shapes[master][pin]:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            track = math.ceil((x + x0 - self.track_start) / self.track_step - 1e-6)
            while self.track_start + track * self.track_step <= x + x1 + 1e-6:
                at = round(self.track_start + track * self.track_step, 3)
                index = bisect.bisect_left(self.vertical_x, at - 1e-3)
                crossed = False
                while index < len(self.verticals) and self.verticals[index][0] <= at + 1e-3:
                    crossed |= self.verticals[index][1] < y + y1 and self.verticals[index][2] > y + y0
                    index += 1
                if not crossed:
                    found.add(at)
                track += 1
        return found

    def clusters(self):
        found = {}
        for name in self.places:
            match = re.fullmatch(r"spare_(\d\d)_(\w+)", name)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
        return found

    def where(self, instance):
        if instance not in self.places:
            raise ChoiceError(f"no component {instance}")
        return self.places[instance]

    def driver_place(self, net):
        """The place of the cell that drives a net, from the change's pins that it names."""
        for pin, name in self.net_of.items():
            if name == net and pin.rsplit("/", 1)[1] in ("Y", "X", "Q"):
                return self.where(pin.rsplit("/", 1)[0])
        raise ChoiceError(f"net {net} has no driver that this script knows")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# choice

class Chooser:
    def __init__(self, layout):
        self.layout = layout
        self.used = set()
        self.listing = []
        self.edits = []
        self.created = set()

    def spare(self, cluster, kind):
        return f"spare_{cluster}_{kind}"

    def take(self, cluster, kind, purpose, served):
        name = self.spare(cluster, kind)
        if name in self.used:
            raise ChoiceError(f"{name} is taken twice")
        if name in AVOID:
            raise ChoiceError(f"{name} is not to be used: {AVOID[name]}")
        if self.layout.masters.get(name) != MASTERS[kind]:
            raise ChoiceError(f"{name} is {self.layout.masters.get(name)}, not {MASTERS[kind]}")
        self.used.add(name)
        far = distance(self.layout.where(name), served)
        self.listing.append((name, MASTERS[kind], cluster, far, purpose))
        return name

    def reachable(self, name, pins):
        """A pin left on its tie may have shared its access with one that leaves, so every signal pin of a
        cell that the change uses must have an open track."""
        master = self.layout.masters.get(name)
        signals = [pin for pin in self.layout.pin_shapes.get(master, {}) if pin not in ("VDD", "VSS")]
        return name not in AVOID and all(self.layout.open_tracks(name, pin) for pin in signals)

    def nearest(self, kind, point, exclude=(), pins=()):
        """The cluster whose spare of this kind is free, has room over the pins that it uses, and is nearest
        to a point."""
        best = None
        for cluster in sorted(self.layout.clusters()):
            name = self.spare(cluster, kind)
            if name in self.used or cluster in exclude or name not in self.layout.places \
                    or not self.reachable(name, pins):
                continue
            far = distance(self.layout.where(name), point)
            if best is None or far < best[0]:
                best = (far, cluster)
        if best is None:
            raise ChoiceError(f"no free spare {kind} is left")
        return best[1]

    def gate(self, gates, point):
        """The nearest free spare that can serve as one of the given gates: (cell, input pins, output pin)."""
        best = None
        for kind, pins, output in gates:
            try:
                cluster = self.nearest(kind, point, pins=pins + (output,))
            except ChoiceError:
                continue
            cell = self.spare(cluster, kind)
            far = distance(self.layout.where(cell), point)
            if best is None or far < best[0]:
                best = (far, cell, pins, output)
        if best is None:
            raise ChoiceError(f"no free spare for any of {', '.join(kind for kind, _, _ in gates)}")
        return best[1:]

    def connect(self, cell, pin, net, new=False):
        """Move a spare input or output onto a net, cutting it off its tie first."""
        full = f"{cell}/{pin}"
        tie = self.layout.net_of.get(full)
        if pin not in OUTPUTS:
            if tie is None or not re.fullmatch(r"spare_\d\d_(high|low)", tie):
                raise ChoiceError(f"{full} is on {tie}, not on its cluster's tie")
            self.edits.append(("cut", full, tie))
        elif tie is not None:
            raise ChoiceError(f"{full} drives {tie} already")
        if new:
            self.created.add(net)
        elif net not in self.layout.nets and net not in self.created:
            raise ChoiceError(f"no net {net}")
        self.edits.append(("make", full, net, new))

    def output(self, cell, pin):
        net = f"{cell}_{pin.lower()}"
        self.connect(cell, pin, net, new=True)
        return net


def choose(arguments):
    layout = Layout(arguments.base)
    layout.read_pins(arguments.lef)
    chooser = Chooser(layout)
    for net in (REGISTER_WRITE_LOW, HIGH_BYTE_SET, BITS_7_4_SET, CAPTURE_VALID, NOT_READY,
                *(ADDRESS.format(bit=bit) for bit in range(4))):
        if net not in layout.nets:
            raise ChoiceError(f"the base has no net {net}")

    # decode the write of SPACING_COUNT next to the configuration unit's address terms
    sources = [layout.driver_place(net) for net in (REGISTER_WRITE_LOW, HIGH_BYTE_SET, BITS_7_4_SET, ADDRESS.format(bit=1))]
    centre = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
    nets = {f"a{bit}": ADDRESS.format(bit=bit) for bit in range(4)}
    nets |= {"write low": REGISTER_WRITE_LOW, "bits 15:8 set": HIGH_BYTE_SET, "bits 7:4 set": BITS_7_4_SET}
    drivers = {}
    for role, purpose, gates, inputs in DECODE:
        points = [layout.where(drivers[source]) for source in inputs if source in drivers] or [centre]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        cell, pins, output = chooser.gate(gates, point)
        cluster, kind = cell.split("_", 2)[1:]
        chooser.take(cluster, kind, purpose, point)
        drivers[role] = cell
        for pin, source in zip(pins, inputs):
            chooser.connect(cell, pin, nets[source])
        nets[role] = chooser.output(cell, output)
    clear_gate = cell
    clear_net = nets["clear"]
    say(f"decode ends in {clear_gate}, {distance(layout.where(clear_gate), centre):.1f} um from its sources")

    # count bits: each form in each cluster, cheapest first, bit 0 on a mux2 since it loads the drop
    flops = {bit: COUNT_FLOP.format(bit=bit) for bit in range(COUNT_BITS)}
    old = {}
    for bit, flop in flops.items():
        old[bit] = layout.net_of.get(f"{flop}/D")
        if old[bit] is None:
            raise ChoiceError(f"no D net on {flop}")
    west = {bit: layout.where(flop) for bit, flop in flops.items()}
    options = []
    for cluster in sorted(layout.clusters()):
        for index, (form, pins) in enumerate(BIT_FORMS):
            cells = {kind for kind, _, _ in pins}
            if not all(chooser.reachable(chooser.spare(cluster, kind), [pin for used, pin, _ in pins if used == kind])
                       for kind in cells):
                continue
            place = layout.where(chooser.spare(cluster, pins[-1][0]))
            for bit in range(COUNT_BITS):
                if bit == 0 and form != "mux2":
                    continue
                cost = distance(place, west[bit]) + EXTRA_CELL_UM * (len(cells) - 1)
                options.append((cost, bit, (cluster, index), form, pins))

    # Bit 0 first, then each time the bit that would lose most by waiting for its next best form.
    placed = {}
    taken_forms = set()
    while len(placed) < COUNT_BITS:
        best = {}
        for cost, bit, key, form, pins in options:
            if bit in placed or key in taken_forms:
                continue
            best.setdefault(bit, []).append((cost, key, form, pins))
        if not best:
            raise ChoiceError("the spares run out before every count bit has a form")
        regret = {bit: (sorted(choices, key=lambda choice: choice[0])[1][0] if len(choices) > 1 else math.inf)
                  - min(choice[0] for choice in choices) for bit, choices in best.items()}
        bit = 0 if 0 in best else max(regret, key=lambda bit: (regret[bit], -bit))
        cost, key, form, pins = min(best[bit], key=lambda choice: choice[0])
        placed[bit] = (key[0], form, pins)
        taken_forms.add(key)
    clusters = sorted({cluster for cluster, _, _ in placed.values()})
    say(f"count bits in clusters {' '.join(clusters)}")
    short = [bit for bit, (_, form, _) in placed.items() if form != "mux2"]
    if short:
        say(f"finding: {len(short)} of {COUNT_BITS} bits take two cells, since each cluster has one mux2")

    # Group the bit clusters from south to north so that no buffer drives more than the kit's fanout limit,
    # which the sign-off's electrical check holds every pin to (run timing5 found 12 loads on one).
    loads = {cluster: sum(1 for placed_cluster, _, _ in placed.values() if placed_cluster == cluster)
             for cluster in clusters}
    groups = {}
    group = []
    for cluster in sorted(clusters, key=lambda cluster: layout.where(chooser.spare(cluster, "mux2"))[1]):
        if group and sum(loads[member] for member in group) + loads[cluster] > FANOUT_LIMIT:
            groups[f"group {len(groups) + 1}"] = group
            group = []
        group.append(cluster)
    groups[f"group {len(groups) + 1}"] = group
    group_of = {cluster: name for name, members in groups.items() for cluster in members}
    if len(groups) > FANOUT_LIMIT:
        raise ChoiceError(f"{len(groups)} bit groups are more than one trunk buffer may drive")
    leaf = {}
    for group, members in sorted(groups.items()):
        points = [layout.where(chooser.spare(cluster, "mux2")) for cluster in members]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        leaf[group] = (chooser.nearest("buf", point, pins=("A", "X")), point)
    west_end = (sum(point[0] for _, point in leaf.values()) / len(leaf),
                sum(point[1] for _, point in leaf.values()) / len(leaf))
    start = layout.where(clear_gate)
    steps = max(1, math.ceil(distance(start, west_end) / TRUNK_STEP_UM))
    net = clear_net
    trunk_clusters = {cluster for cluster, _ in leaf.values()}
    for step in range(steps):
        fraction = step / steps
        point = (start[0] + (west_end[0] - start[0]) * fraction, start[1] + (west_end[1] - start[1]) * fraction)
        cluster = chooser.nearest("buf", point, exclude=trunk_clusters, pins=("A", "X"))
        trunk_clusters.add(cluster)
        buffer = chooser.take(cluster, "buf", f"clear trunk, stage {step + 1}", point)
        chooser.connect(buffer, "A", net)
        net = chooser.output(buffer, "X")
    trunk_end = net
    group_net = {}
    for group, (cluster, point) in sorted(leaf.items()):
        buffer = chooser.take(cluster, "buf", f"clear to bit clusters {' '.join(groups[group])}", point)
        chooser.connect(buffer, "A", trunk_end)
        group_net[group] = chooser.output(buffer, "X")

    # frame_dropped for bit 0, from capture_valid and the inverted ready flag
    bit0_cluster = placed[0][0]
    served = west[0]
    dropped_low = chooser.take(bit0_cluster, "nand2_0", "not frame_dropped", served)
    chooser.connect(dropped_low, "A", CAPTURE_VALID)
    chooser.connect(dropped_low, "B", NOT_READY)
    dropped_low_net = chooser.output(dropped_low, "Y")
    dropped = chooser.take(bit0_cluster, "nand2_1", "frame_dropped, B on its high tie", served)
    chooser.connect(dropped, "A", dropped_low_net)
    dropped_net = chooser.output(dropped, "Y")

    # the bit gates
    for bit in range(COUNT_BITS):
        cluster, form, pins = placed[bit]
        inverted = None
        for kind, pin, role in pins:
            cell = chooser.spare(cluster, kind)
            if cell not in chooser.used:
                chooser.take(cluster, kind, f"spacing_count[{bit}], {form}", west[bit])
            if role == "old":
                chooser.connect(cell, pin, old[bit])
            elif role == "clear":
                chooser.connect(cell, pin, group_net[group_of[cluster]])
            elif role == "inverted" and pin in OUTPUTS:
                inverted = chooser.output(cell, pin)
            elif role == "inverted":
                chooser.connect(cell, pin, inverted)
            elif role == "D":
                new = chooser.output(cell, pin)
                chooser.edits.append(("cut", f"{flops[bit]}/D", old[bit]))
                chooser.edits.append(("make", f"{flops[bit]}/D", new, False))
        if bit == 0:
            chooser.connect(chooser.spare(cluster, "mux2"), "A1", dropped_net)
    write_change(arguments.out, chooser, arguments)
    write_listing(arguments.listing, chooser)
    say(f"{len(chooser.used)} spares, {sum(edit[0] == 'cut' for edit in chooser.edits) + 4} cuts and "
        f"{sum(edit[0] == 'make' for edit in chooser.edits) + 4} makes with the revision")
    return 0


def quoted(text):
    return f"'{text}'" if "\\" in text else f'"{text}"'


def write_change(path, chooser, arguments):
    lines = [f"# Generated by scripts/layout/choose_spares.py from {Path(arguments.base).name}; do not edit.",
             'title = "release 1.4: a write of SPACING_COUNT clears the drop count, and revision 0x02"', ""]
    lines.append("# revision byte to 0x02")
    for edit in REVISION:
        lines += [f"[[{edit[0]}]]", f"pin = {quoted(edit[1])}", f"net = {quoted(edit[2])}"]
        if len(edit) == 4:
            lines += ["new = true", f"pad = {quoted(edit[3])}"]
        lines.append("")
    lines.append("# spacing clear and the count bits")
    for edit in sorted((edit for edit in chooser.edits if edit[0] == "cut"), key=lambda edit: edit[1]):
        lines += ["[[cut]]", f"pin = {quoted(edit[1])}", f"net = {quoted(edit[2])}", ""]
    for edit in (edit for edit in chooser.edits if edit[0] == "make"):
        lines += ["[[make]]", f"pin = {quoted(edit[1])}", f"net = {quoted(edit[2])}"]
        if edit[3]:
            lines.append("new = true")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    say(f"wrote {path}")


def write_listing(path, chooser):
    lines = [f"{'spare':<22} {'master':<22} {'cluster':>7} {'distance um':>12}  use"]
    for name, master, cluster, far, purpose in chooser.listing:
        lines.append(f"{name:<22} {master:<22} {cluster:>7} {far:>12.1f}  {purpose}")
    Path(path).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the final DEF of the release")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--out", required=True, help="the change file to write")
    parser.add_argument("--listing", required=True, help="the spares by type, cluster and distance")
    arguments = parser.parse_args()
    try:
        return choose(arguments)
    except ChoiceError as problem:
        say(f"FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
