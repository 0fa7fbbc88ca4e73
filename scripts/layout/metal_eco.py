#!/usr/bin/env python3
"""Metal-only change: the change file, the splice and the hold check"""

import argparse
import hashlib
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

TAG = "metal_eco"
NET_SECTIONS = ("SPECIALNETS", "NETS")
NAME = re.compile(r"[^\s{}]+/[^\s{}/]+")
REPORTED = 10


class EcoError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


# change file

def read_change(path):
    """Cuts and makes of a change file, checked for form."""
    try:
        change = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise EcoError(f"cannot read {path}: {problem}")
    unknown = set(change) - {"title", "reason", "reroute", "cut", "make"}
    if unknown:
        raise EcoError(f"{path}: unknown keys {', '.join(sorted(unknown))}")
    cuts, makes = [], []
    for entry in change.get("cut", []):
        if set(entry) - {"pin", "net"} or not {"pin", "net"} <= set(entry):
            raise EcoError(f"{path}: a cut takes pin and net, not {sorted(entry)}")
        cuts.append((pin_name(entry["pin"], path), net_name(entry["net"], path)))
    for entry in change.get("make", []):
        if set(entry) - {"pin", "net", "new", "pad"} or not {"pin", "net"} <= set(entry):
            raise EcoError(f"{path}: a make takes pin, net, new and pad, not {sorted(entry)}")
        pad = pin_name(entry["pad"], path) if "pad" in entry else ""
        if pad and not entry.get("new"):
            raise EcoError(f"{path}: the pad of {entry['pin']} needs a new net of its own")
        makes.append((pin_name(entry["pin"], path), net_name(entry["net"], path), bool(entry.get("new", False)), pad))
    if not cuts and not makes:
        raise EcoError(f"{path} changes nothing")
    if not isinstance(change.get("reroute", False), bool):
        raise EcoError(f"{path}: reroute is true or false")
    pins = [pin for pin, _ in cuts]
    if len(set(pins)) != len(pins) or len({make[0] for make in makes}) != len(makes):
        raise EcoError(f"{path} cuts or makes a pin twice")
    return cuts, makes, change.get("reroute", False)


def pin_name(text, path):
    if not isinstance(text, str) or not NAME.fullmatch(text):
        raise EcoError(f"{path}: {text!r} is not INSTANCE/PIN")
    return text


def net_name(text, path):
    if not isinstance(text, str) or not re.fullmatch(r"[^\s{}]+", text):
        raise EcoError(f"{path}: {text!r} is not a net name")
    return text


def write_change(arguments):
    cuts, makes, reroute = read_change(arguments.change)
    lines = ["# written by scripts/layout/metal_eco.py from the change file", f"set eco_reroute {int(reroute)}",
             "set eco_cuts {"]
    lines += [f"  {{{{{pin}}} {{{net}}}}}" for pin, net in cuts]
    lines += ["}", "set eco_makes {"]
    lines += [f"  {{{{{pin}}} {{{net}}} {int(new)} {{{pad}}}}}" for pin, net, new, pad in makes]
    lines += ["}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"{arguments.change}: {len(cuts)} cuts, {len(makes)} makes")
    return 0


# DEF

class Def:
    """A DEF as its text outside the net sections, and each net statement as text, in order."""

    def __init__(self, path, text=None):
        self.path = path
        lines = (Path(path).read_text() if text is None else text).splitlines(keepends=True)
        self.parts = []
        self.nets = {section: {} for section in NET_SECTIONS}
        index = 0
        outside = []
        while index < len(lines):
            words = lines[index].split()
            if words[:1] and words[0] in NET_SECTIONS and len(words) == 3:
                section = words[0]
                self.parts.append(("text", "".join(outside)))
                outside = []
                self.parts.append(("section", section))
                index = self.read_section(lines, index + 1, section, int(words[1]))
            else:
                outside.append(lines[index])
            index += 1
        self.parts.append(("text", "".join(outside)))
        for section in NET_SECTIONS:
            if ("section", section) not in self.parts:
                raise EcoError(f"{path} has no {section} section")

    def read_section(self, lines, index, section, count):
        statements = self.nets[section]
        current = []
        while index < len(lines) and lines[index].strip() != f"END {section}":
            current.append(lines[index])
            if lines[index].rstrip().endswith(";"):
                words = current[0].split()
                if len(words) < 2 or words[0] != "-":
                    raise EcoError(f"{self.path}: a statement of {section} does not start with - name")
                if words[1] in statements:
                    raise EcoError(f"{self.path}: net {words[1]} is listed twice in {section}")
                statements[words[1]] = "".join(current)
                current = []
            index += 1
        if index == len(lines) or current:
            raise EcoError(f"{self.path}: {section} does not end")
        if len(statements) != count:
            raise EcoError(f"{self.path}: {section} announces {count} nets and holds {len(statements)}")
        return index

    def text(self):
        out = []
        for kind, value in self.parts:
            if kind == "text":
                out.append(value)
            else:
                out.append(f"{value} {len(self.nets[value])} ;\n")
                out.extend(self.nets[value].values())
                out.append(f"END {value}\n")
        return "".join(out)

    def copy(self):
        twin = Def.__new__(Def)
        twin.path = self.path
        twin.parts = list(self.parts)
        twin.nets = {section: dict(statements) for section, statements in self.nets.items()}
        return twin

    def plant(self, old, new):
        """Replace the first text outside the net sections that matches."""
        for index, (kind, value) in enumerate(self.parts):
            if kind == "text" and old in value:
                self.parts[index] = (kind, value.replace(old, new, 1))
                return
        raise EcoError(f"{old!r} is not in the layout")

    def outside(self):
        return "".join(value for kind, value in self.parts if kind == "text")

    def connections(self, name):
        """The pins of a net over both sections, since a special net has its wiring in one and its pins in
        the other."""
        return Counter(pin for section in NET_SECTIONS if name in self.nets[section]
                       for pin in connections(self.nets[section][name]))

    def section_of(self, name):
        for section in NET_SECTIONS:
            if name in self.nets[section]:
                return section
        return None


def connections(statement):
    """The INSTANCE/PIN names that a net statement connects."""
    tokens = statement.split()
    found = []
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
        found.append(f"{tokens[index + 1]}/{tokens[index + 2]}")
        index += 4
    return found


def wiring(statement):
    """Wire length in database units and via count of a routed net statement."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    length = 0
    vias = 0
    last = None
    index = next((number for number, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER")), len(tokens))
    while index < len(tokens) and tokens[index] not in (";", "+"):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            last = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            vias += 1
            index += 1
    return length, vias


def parts(statement):
    """The routing parts of a net statement, one a NEW, with the * shorthand as written."""
    found = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)$", statement, re.S)
    if not found:
        return []
    body = found.group(1).rstrip().rstrip(";")
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", body)]


def layer_order(name):
    found = re.fullmatch(r"(Metal|Via|TopMetal|TopVia)(\d)", name)
    return (("Metal", "Via", "TopMetal", "TopVia").index(found.group(1)) // 2 * 20 + 2 * int(found.group(2))
            + found.group(1).startswith(("Via", "TopVia"))) if found else 99


def masks(part):
    """The layers that a routing part draws on: its metal, and for a via its cut and the metal above."""
    words = part.split()
    found = {words[0]}
    for word in words[1:]:
        via = re.match(r"(Top)?Via(\d)", word)
        if via:
            top = int(via.group(2)) + (0 if via.group(1) else 1)
            found |= {f"{via.group(1) or ''}Via{via.group(2)}", f"{via.group(1) or ''}Metal{top}"}
    return found


# the list the routing session writes

def read_nets(path):
    """Routed, padded and removed nets and the edits made, from the routing session's list."""
    found = {"routed": [], "pad": [], "removed": [], "cut": [], "make": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in found or len(words) != (3 if words[0] in ("cut", "make") else 2):
            raise EcoError(f"{path}, line {number}: {line!r} not read")
        found[words[0]].append(tuple(words[1:]) if len(words) == 3 else words[1])
    if not found["routed"] and not found["pad"] and not found["removed"]:
        raise EcoError(f"{path} names no changed net")
    return found


# splice

def splice(base, routed, nets):
    """The base layout with the changed nets' statements of the routing session in place of its own."""
    removed = set(nets["removed"])
    changed = set(nets["routed"]) | set(nets["pad"])
    for name in changed:
        if routed.section_of(name) is None:
            raise EcoError(f"the routed layout has no net {name}")
    for name in removed:
        if base.section_of(name) is None:
            raise EcoError(f"net {name}, which the change removes, is not in the base layout")
    for section in NET_SECTIONS:
        statements = {}
        for name, text in base.nets[section].items():
            if name in removed:
                continue
            if name in changed:
                if name in routed.nets[section]:
                    statements[name] = routed.nets[section][name]
                continue
            statements[name] = text
        for name in sorted(changed - set(base.nets[section])):
            if name in routed.nets[section]:
                statements[name] = routed.nets[section][name]
        base.nets[section] = statements
    return base


# hold check

def hold_faults(base, new, nets):
    """Every difference between the layouts that the change does not explain."""
    faults = []
    if base.outside() != new.outside():
        faults += outside_faults(base.outside(), new.outside())
    changed = set(nets["routed"]) | set(nets["pad"]) | set(nets["removed"])
    for section in NET_SECTIONS:
        for name in sorted(set(base.nets[section]) | set(new.nets[section])):
            if name in changed:
                continue
            a, b = base.nets[section].get(name), new.nets[section].get(name)
            if a is None or b is None:
                faults.append(f"{section} net {name} is only in the {'new' if a is None else 'base'} layout")
            elif a != b:
                faults.append(f"{section} net {name} differs: {first_difference(a, b)}")
    faults += connection_faults(base, new, nets)
    return faults


def outside_faults(a, b):
    """Lines outside the net sections that differ, such as a moved cell or pin."""
    lines_a, lines_b = a.splitlines(), b.splitlines()
    faults = []
    only_a = Counter(lines_a) - Counter(lines_b)
    only_b = Counter(lines_b) - Counter(lines_a)
    for line in list(only_a.elements())[:REPORTED]:
        faults.append(f"base line not in the new layout: {line.strip()[:120]}")
    for line in list(only_b.elements())[:REPORTED]:
        faults.append(f"new line not in the base layout: {line.strip()[:120]}")
    if not faults:
        faults.append("the text outside the net sections is in another order")
    return faults


def first_difference(a, b):
    for line_a, line_b in zip(a.splitlines(), b.splitlines()):
        if line_a != line_b:
            return f"{line_a.strip()[:80]!r} became {line_b.strip()[:80]!r}"
    return "one statement is longer"


def connection_faults(base, new, nets):
    """Each changed net's connections against the base's with the edits applied."""
    expected = {name: base.connections(name)
                for name in set(nets["routed"]) | set(nets["pad"]) | set(nets["removed"])}
    for pin, name in nets["cut"]:
        if expected.get(name, Counter())[pin] != 1:
            return [f"cut {pin} from {name}, which the base does not connect so"]
        expected[name][pin] -= 1
    for pin, name in nets["make"]:
        if name not in expected:
            return [f"made {pin} on {name}, which the session does not list as changed"]
        expected[name][pin] += 1
    faults = []
    for name, pins in sorted(expected.items()):
        found = new.connections(name)
        if name in nets["removed"]:
            if new.section_of(name) or +pins:
                faults.append(f"net {name} should be gone, and has {sorted((+pins).elements())}")
        elif found != +pins:
            faults.append(f"net {name} connects {sorted(found.elements())}, not {sorted((+pins).elements())}")
    return faults


def self_test(base, new, nets):
    """Plant faults of each kind in the new layout and require the check to find each."""
    unchanged = next(name for name in new.nets["NETS"]
                     if name not in set(nets["routed"]) | set(nets["pad"]) and "ROUTED" in new.nets["NETS"][name])
    statement = new.nets["NETS"][unchanged]
    moved_wire = re.sub(r"\( (\d+) ", lambda found: f"( {int(found.group(1)) + 140} ", statement, count=1)
    cell = re.search(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(\d+)", new.outside(), re.M)
    pin = re.search(r"^(\s*\+ (?:PLACED|FIXED) \( )(\d+)", new.outside()[new.outside().index("\nPINS "):], re.M)
    plants = {
        "a moved wire": ("NETS", unchanged, moved_wire),
        "a lost connection": ("NETS", unchanged, statement.replace(f"( {connections(statement)[0].replace('/', ' ')} )", "", 1)),
        "a moved cell": ("text", cell.group(0), f"{cell.group(1)}{int(cell.group(2)) + 480}"),
        "a moved pin": ("text", pin.group(0), f"{pin.group(1)}{int(pin.group(2)) + 480}"),
    }
    missed = []
    for what, (section, name, text) in plants.items():
        planted = new.copy()
        if section == "text":
            planted.plant(name, text)
        else:
            planted.nets[section][name] = text
        if not hold_faults(base, planted, nets):
            missed.append(what)
    return missed


def splice_and_check(arguments):
    nets = read_nets(arguments.nets)
    base = Def(arguments.base)
    routed = Def(arguments.routed)
    say(f"read {arguments.base}, {len(base.nets['NETS'])} nets, and {arguments.routed}")
    new = Def(arguments.out, splice(Def(arguments.base), routed, nets).text())
    status = check(base, new, nets)
    out = Path(arguments.out if not status else arguments.out + ".rejected")
    out.write_text(new.text())
    say(f"wrote {out}")
    return status


def check(base, new, nets):
    missed = self_test(base, new, nets)
    for what in missed:
        say(f"self-test: {what} was not found")
    say(f"self-test {'pass' if not missed else 'FAIL'}, {4 - len(missed)} of 4 planted faults found")
    faults = hold_faults(base, new, nets)
    changed = len(nets["routed"]) + len(nets["pad"])
    held = sum(len(new.nets[section]) for section in NET_SECTIONS) - changed
    for fault in faults[:2 * REPORTED]:
        say("    " + fault)
    if len(faults) > 2 * REPORTED:
        say(f"    and {len(faults) - 2 * REPORTED} more")
    say(f"hold check {'pass' if not faults else 'FAIL'}: cells, pins and all outside the nets equal, {held} nets "
        f"(supplies included) equal byte for byte, {changed} changed, {len(nets['removed'])} removed")
    return 1 if faults or missed else 0


def hold_only(arguments):
    return check(Def(arguments.base), Def(arguments.new), read_nets(arguments.nets))


# figures

def figures(arguments):
    nets = read_nets(arguments.nets)
    base, new = Def(arguments.base), Def(arguments.new)
    lines = [f"base {arguments.base_name} sha256 {hashlib.sha256(Path(arguments.base).read_bytes()).hexdigest()}"]
    total = [0, 0, 0, 0]
    lines.append(f"{'net':<60} {'wire before um':>15} {'after um':>10} {'vias before':>12} {'after':>6}")
    for name in nets["routed"] + nets["pad"] + nets["removed"]:
        before = wiring(base.nets["NETS"][name]) if name in base.nets["NETS"] else (0, 0)
        after = wiring(new.nets["NETS"][name]) if name in new.nets["NETS"] else (0, 0)
        for index, value in enumerate(before + after):
            total[index] += value
        lines.append(f"{name:<60} {before[0] / 1000:>15.2f} {after[0] / 1000:>10.2f} {before[1]:>12} {after[1]:>6}")
    changed_layers = set()
    kept = total_parts = 0
    for name in nets["routed"] + nets["pad"] + nets["removed"]:
        before = parts(base.nets["NETS"][name]) if name in base.nets["NETS"] else []
        after = parts(new.nets["NETS"][name]) if name in new.nets["NETS"] else []
        kept += sum((Counter(before) & Counter(after)).values())
        total_parts += len(before)
        for part in (Counter(before) - Counter(after)) + (Counter(after) - Counter(before)):
            changed_layers |= masks(part)
    lines.append(f"{'all changed nets':<60} {total[0] / 1000:>15.2f} {total[2] / 1000:>10.2f} {total[1]:>12} {total[3]:>6}")
    lines.append(f"nets routed {len(nets['routed'])}, with pads {len(nets['pad'])}, removed {len(nets['removed'])}; "
                 f"wire added {(total[2] - total[0]) / 1000:.2f} um, vias added {total[3] - total[1]}")
    lines.append(f"wiring parts of the changed nets kept {kept} of {total_parts}; layers drawn anew: "
                 f"{' '.join(sorted(changed_layers, key=layer_order)) or 'none'}")
    log = Path(arguments.route_log).read_text()
    for pattern in (r"^metal_eco: held .*$", r"^metal_eco: routed \d+ nets in .*$"):
        found = re.search(pattern, log, re.M)
        if not found:
            raise EcoError(f"{arguments.route_log} has no line like {pattern}")
        lines.append(found.group(0)[len(TAG) + 2:])
    for name in nets["removed"]:
        lines.append(f"removed {name}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    change = commands.add_parser("change", help="check a change file and write it as Tcl lists")
    change.add_argument("change")
    change.add_argument("--out", required=True)
    change.set_defaults(run=write_change)
    spliced = commands.add_parser("splice", help="splice the routed nets into the base, then check the hold")
    spliced.add_argument("--base", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    spliced.set_defaults(run=splice_and_check)
    hold = commands.add_parser("hold", help="check that a changed layout holds every other net of its base")
    hold.add_argument("--base", required=True)
    hold.add_argument("--new", required=True)
    hold.add_argument("--nets", required=True)
    hold.set_defaults(run=hold_only)
    figure = commands.add_parser("figures", help="wire and vias of the routed nets before and after")
    figure.add_argument("--base", required=True)
    figure.add_argument("--base-name", required=True)
    figure.add_argument("--new", required=True)
    figure.add_argument("--nets", required=True)
    figure.add_argument("--route-log", required=True)
    figure.add_argument("--out", required=True)
    figure.set_defaults(run=figures)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except EcoError as problem:
        say(f"FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
