#!/usr/bin/env python3
"""Spare cells for the spacing count clear"""

import argparse
import math
import re
import sys
from pathlib import Path

TAG = "choose_spares"
COUNT_BITS = 16
COUNT_FLOP = "u_capture.spacing_count\\[{bit}\\]$_DFFE_PP0P_"

# Nets of release 1.3's final netlist that the clear reuses (see the run record's netlist difference):
# _02027_ is NAND2 of the DECODE-state write and ~access_sine, so it is low on register_write; _02045_ is high
# unless address bits 15:8 are 0, _02034_ high unless bits 7:4 are 0; _02131_ and net2423 are the inverted
# address bits 1 and 0; net7011 is capture_valid behind two inverters and two buffers, and _00108_ the Q of
# the spacing_ready register, which holds the ready flag inverted (it resets to 0 for a ready of 1).
REGISTER_WRITE_LOW = "_02027_"
HIGH_BYTE_SET = "_02045_"
BITS_7_4_SET = "_02034_"
ADDRESS = "u_config.request_address\\[{bit}\\]"
ADDRESS_1_LOW = "_02131_"
ADDRESS_0_LOW = "net2423"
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
EXTRA_CELL_UM = 40.0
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
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        self.net_of = {}
        self.nets = set()
        for statement in re.split(r"\n\s*- ", nets.group(1)):
            head = statement.split(None, 1)
            if not head:
                continue
            name = head[0]
            self.nets.add(name)
            body = statement.split("+", 1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                self.net_of[f"{instance}/{pin}"] = name
        say(f"read {path}: {len(self.places)} components, {len(self.nets)} nets")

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
        if self.layout.masters.get(name) != MASTERS[kind]:
            raise ChoiceError(f"{name} is {self.layout.masters.get(name)}, not {MASTERS[kind]}")
        self.used.add(name)
        far = distance(self.layout.where(name), served)
        self.listing.append((name, MASTERS[kind], cluster, far, purpose))
        return name

    def nearest(self, kind, point, exclude=()):
        """The cluster whose spare of this kind is free and nearest to a point."""
        best = None
        for cluster in sorted(self.layout.clusters()):
            name = self.spare(cluster, kind)
            if name in self.used or cluster in exclude or name not in self.layout.places:
                continue
            far = distance(self.layout.where(name), point)
            if best is None or far < best[0]:
                best = (far, cluster)
        if best is None:
            raise ChoiceError(f"no free spare {kind} is left")
        return best[1]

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
    chooser = Chooser(layout)
    for net in (REGISTER_WRITE_LOW, HIGH_BYTE_SET, BITS_7_4_SET, ADDRESS_1_LOW, ADDRESS_0_LOW, CAPTURE_VALID, NOT_READY,
                ADDRESS.format(bit=2), ADDRESS.format(bit=3)):
        if net not in layout.nets:
            raise ChoiceError(f"the base has no net {net}")

    # decode the write of SPACING_COUNT next to the configuration unit's address terms
    sources = [layout.driver_place(net) for net in (REGISTER_WRITE_LOW, HIGH_BYTE_SET, BITS_7_4_SET, ADDRESS_1_LOW)]
    centre = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
    decode = chooser.nearest("a21oi", centre)
    say(f"decode in cluster {decode}, {distance(layout.where(chooser.spare(decode, 'a21oi')), centre):.1f} um "
        f"from its sources")
    low_bits = chooser.take(decode, "a21oi", "address bits 3:0 of 0x5 less bit 3", centre)
    chooser.connect(low_bits, "A1", ADDRESS.format(bit=2))
    chooser.connect(low_bits, "A2", ADDRESS_1_LOW)
    chooser.connect(low_bits, "B1", ADDRESS_0_LOW)
    low_bits_net = chooser.output(low_bits, "Y")
    high = chooser.take(decode, "nor2_0", "register write, address bits 15:8 zero", centre)
    chooser.connect(high, "A", REGISTER_WRITE_LOW)
    chooser.connect(high, "B", HIGH_BYTE_SET)
    high_net = chooser.output(high, "Y")
    middle = chooser.take(decode, "nor2_1", "address bits 7:3 zero", centre)
    chooser.connect(middle, "A", BITS_7_4_SET)
    chooser.connect(middle, "B", ADDRESS.format(bit=3))
    middle_net = chooser.output(middle, "Y")
    upper = chooser.take(decode, "nand2_0", "not (write and bits 15:3 zero)", centre)
    chooser.connect(upper, "A", high_net)
    chooser.connect(upper, "B", middle_net)
    upper_net = chooser.output(upper, "Y")
    low_inverse = chooser.take(decode, "inv_0", "not address bits of 0x5", centre)
    chooser.connect(low_inverse, "A", low_bits_net)
    low_inverse_net = chooser.output(low_inverse, "Y")

    # o21ai with B1 left on its high tie is a NOR2 of A1 and A2
    clear_gate = chooser.take(decode, "o21ai", "spacing_clear", centre)
    chooser.connect(clear_gate, "A1", upper_net)
    chooser.connect(clear_gate, "A2", low_inverse_net)
    clear_net = chooser.output(clear_gate, "Y")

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

    # the clear's trunk to the west band, a buffer every step, then a buffer of each group of bit clusters
    group_of = {}
    for cluster in clusters:
        y = layout.where(chooser.spare(cluster, "mux2"))[1]
        group_of[cluster] = "north" if y > sum(point[1] for point in west.values()) / COUNT_BITS + 60 else "south"
    groups = {}
    for cluster, group in group_of.items():
        groups.setdefault(group, []).append(cluster)
    leaf = {}
    for group, members in sorted(groups.items()):
        points = [layout.where(chooser.spare(cluster, "mux2")) for cluster in members]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        leaf[group] = (chooser.nearest("buf", point), point)
    west_end = (sum(point[0] for _, point in leaf.values()) / len(leaf),
                sum(point[1] for _, point in leaf.values()) / len(leaf))
    start = layout.where(clear_gate)
    steps = max(1, math.ceil(distance(start, west_end) / TRUNK_STEP_UM))
    net = clear_net
    trunk_clusters = {cluster for cluster, _ in leaf.values()}
    for step in range(steps):
        fraction = step / steps
        point = (start[0] + (west_end[0] - start[0]) * fraction, start[1] + (west_end[1] - start[1]) * fraction)
        cluster = chooser.nearest("buf", point, exclude=trunk_clusters)
        trunk_clusters.add(cluster)
        buffer = chooser.take(cluster, "buf", f"clear trunk, stage {step + 1}", point)
        chooser.connect(buffer, "A", net)
        net = chooser.output(buffer, "X")
    trunk_end = net
    group_net = {}
    for group, (cluster, point) in sorted(leaf.items()):
        buffer = chooser.take(cluster, "buf", f"clear to the {group} bit clusters", point)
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
