#!/usr/bin/env python3
"""SDF edit of the switching record's timed runs: the SRAMs' checks as their models state them, and checks switched off

The timer writes the SRAMs' setup and hold checks from the kit's Liberty with
its sdf_cond on both pins, (SETUP (COND A_MEN (posedge A_REN)) (COND A_MEN
(posedge A_CLK)) ...). The kit's SRAM models state each check with the
condition on the clock alone, $setuphold(posedge A_CLK &&& A_MEN, posedge
A_REN, ...), so the simulator matches none of those entries and the models keep
their own limits of 1.0 ns. This edit rewrites every SRAM check entry to the
model's own edges and condition and keeps the timer's value, which is the
Liberty's constraint at the run's slews. It reads, from the kit under
$PDK_ROOT at run time:

- each SRAM model's specify block (its checks, their conditions and the wires
  that the conditions name), and
- the SRAM's Liberty of the corner (the timing group of each entry: its
  timing_type, related_pin, sdf_cond and when, and the range of its table).

An entry is mapped when exactly one model check has its data pin, data edge,
reference pin and reference edge; exactly one Liberty timing group has its pin,
related pin, kind and sdf_cond; its value lies within that group's table; and
the model's condition is the Liberty's when as a function of the pins (or the
Liberty states none, where the model checks a subset). Every check of every
SRAM model must receive a value. Anything else stops the edit with exit code 1
and the reason: nothing is skipped.

Two further edits set limits to 0, which no event can violate, because the
simulator has no option that switches off the checks of one instance:

- --off-list FILE: every check of the listed instances (one netlist instance a
  line, # comments), each of which must exist in the netlist and in the SDF;
- --scan-data-off: the setup and hold checks on the scan data pin SCD of every
  scan flop. The kit's scan flops check SCD without the condition SCE == 1, so
  a run that holds scan_en at 0 flags changes on a pin that the flop does not
  take. Use it only for such a run, with a checker that proves it.

A JSON summary of the counts goes to --summary.
"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from itertools import product
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CHECK_KINDS = ("SETUP", "HOLD", "WIDTH", "RECOVERY", "REMOVAL", "SETUPHOLD", "RECREM", "SKEW", "PERIOD", "NOCHANGE")
# Values are written at 4 digits; a value may stand this far outside its Liberty table.
VALUE_SLACK = 0.0005


class EditError(Exception):
    """Something the edit cannot map or read."""


# boolean conditions of the models and the Liberty

CONDITION_TOKEN = re.compile(r"\s*(\|\||&&|[!~&|()]|[A-Za-z_][A-Za-z0-9_]*|1'b[01])")


def condition_python(text, names, where):
    """A Verilog or Liberty condition as a Python expression over the given names."""
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            raise EditError(f"{where}: cannot read the condition {text!r}")
        token = match.group(1)
        position = match.end()
        if token in ("||", "|"):
            out.append(" or ")
        elif token in ("&&", "&"):
            out.append(" and ")
        elif token in ("!", "~"):
            out.append(" not ")
        elif token in ("(", ")"):
            out.append(token)
        elif token.startswith("1'b"):
            out.append(" True " if token.endswith("1") else " False ")
        elif token in names:
            out.append(f" {names[token]} ")
        else:
            raise EditError(f"{where}: the condition {text!r} names {token}, which is neither a pin nor a wire of the model")
    return "".join(out)


def same_function(first, second):
    """Whether two Python boolean expressions over names p0, p1, ... agree on every assignment; None is no condition."""
    if first is None or second is None:
        return first is None and second is None
    names = sorted(set(re.findall(r"\bp\d+\b", first + " " + second)))
    for assignment in product((False, True), repeat=len(names)):
        scope = dict(zip(names, assignment))
        # the expressions hold only the tokens that condition_python wrote
        if bool(eval(first, {"__builtins__": {}}, scope)) != bool(eval(second, {"__builtins__": {}}, scope)):  # noqa: S307
            return False
    return True


# the kit's SRAM model

class SramModel:
    """Ports, condition wires and timing checks of one SRAM model's specify block."""

    def __init__(self, cell_type, path):
        self.cell_type = cell_type
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.widths = {}
        for match in re.finditer(r"\b(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", text):
            self.widths[match.group(5)] = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        self.wires = {}
        for match in re.finditer(r"\bwire\s+([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([^;]+);", text):
            self.wires[match.group(1)] = match.group(2)
        blocks = re.findall(r"\bspecify\b(.*?)\bendspecify\b", text, re.S)
        if len(blocks) != 1:
            raise EditError(f"{path}: {len(blocks)} specify blocks, expected one")
        self.checks = []
        for match in re.finditer(r"\$(\w+)\s*\((.*?)\)\s*;", blocks[0], re.S):
            kind, arguments = match.group(1), [part.strip() for part in match.group(2).split(",")]
            if kind == "setuphold":
                reference, data = self.event(arguments[0], path), self.event(arguments[1], path)
                if data[2] is not None:
                    raise EditError(f"{path}: a condition on the data event of {match.group(0)}")
                self.checks.append({"kind": "setuphold", "ref": reference[:2], "cond": reference[2], "data": data[:2],
                                    "text": " ".join(match.group(0).split())})
            elif kind == "width":
                reference = self.event(arguments[0], path)
                self.checks.append({"kind": "width", "ref": reference[:2], "cond": reference[2], "data": None,
                                    "text": " ".join(match.group(0).split())})
            else:
                raise EditError(f"{path}: the check ${kind} is not one this edit maps")
        for check in self.checks:
            for port in [check["ref"][1]] + ([check["data"][1]] if check["data"] else []):
                if port not in self.widths:
                    raise EditError(f"{path}: {check['text']} names {port}, which is not a port")
        self.pins = sorted(name for name in self.widths if self.widths[name] == 1)

    @staticmethod
    def event(text, path):
        match = re.fullmatch(r"(posedge|negedge)\s+([A-Za-z_][A-Za-z0-9_]*)\s*(?:&&&\s*(.+))?", text.strip())
        if not match:
            raise EditError(f"{path}: cannot read the check event {text!r}")
        return match.group(1), match.group(2), match.group(3).strip() if match.group(3) else None

    def names(self):
        """Python names of the scalar pins, and the wires expanded into them."""
        names = {pin: f"p{index}" for index, pin in enumerate(self.pins)}
        for wire in self.wires:
            names[wire] = None
        for _ in range(len(self.wires) + 1):
            for wire, expression in self.wires.items():
                if names[wire] is None:
                    try:
                        names[wire] = "(" + condition_python(expression, {k: v for k, v in names.items() if v}, self.cell_type) + ")"
                    except EditError:
                        pass
        return {name: value for name, value in names.items() if value}

    def function(self, condition, where, names):
        """The condition as a Python expression over the scalar pins, or None for no condition."""
        if condition is None:
            return None
        return condition_python(condition, names, where)


# the kit's SRAM Liberty

def liberty_groups(text):
    """Statements of a Liberty text as nested lists: (kind, name, argument or value, body)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0

    def skip():
        nonlocal position
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1

    def body():
        nonlocal position
        statements = []
        while True:
            skip()
            if position >= len(text) or text[position] == "}":
                position += 1
                return statements
            match = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*").match(text, position)
            if not match:
                raise EditError(f"Liberty: unexpected text at {text[position:position + 40]!r}")
            name = match.group(0)
            position = match.end()
            while text[position] in " \t":
                position += 1
            if text[position] == ":":
                value = re.compile(r':\s*("(?:[^"\\]|\\.)*"|[^;\n]*)').match(text, position)
                position = value.end()
                statements.append(("attribute", name, value.group(1).strip().strip('"').strip(), None))
            elif text[position] == "(":
                depth = 0
                start = position
                while True:
                    if text[position] == "(":
                        depth += 1
                    elif text[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif text[position] == '"':
                        position = text.index('"', position + 1)
                    position += 1
                argument = text[start + 1:position].strip()
                position += 1
                while position < len(text) and text[position] in " \t\r\n":
                    position += 1
                if position < len(text) and text[position] == "{":
                    position += 1
                    statements.append(("group", name, argument.strip('"').strip(), body()))
                else:
                    statements.append(("complex", name, argument, None))
            else:
                raise EditError(f"Liberty: cannot read the statement {name} at {text[position:position + 40]!r}")

    return body()


def number_range(argument):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", argument)]
    return (min(numbers), max(numbers)) if numbers else None


class SramLiberty:
    """Timing groups of the pins of one SRAM cell in one corner's Liberty."""

    def __init__(self, cell_type, path):
        self.path = path
        top = liberty_groups(Path(path).read_text())
        cells = [statement for library in top if library[0] == "group" and library[1] == "library"
                 for statement in library[3] if statement[0] == "group" and statement[1] == "cell" and statement[2] == cell_type]
        if len(cells) != 1:
            raise EditError(f"{path}: {len(cells)} cells {cell_type}")
        self.pins = defaultdict(list)
        self.collect(cells[0][3])

    def collect(self, statements):
        # A timing group belongs to its pin, or to its bus as a whole; the kit's SRAM Liberty puts
        # the buses' timing groups beside their pin groups.
        for kind, name, argument, body in statements:
            if kind == "group" and name in ("bus", "pin"):
                if name == "bus":
                    self.collect(body)
                for entry in body:
                    if entry[0] == "group" and entry[1] == "timing":
                        attributes = {key: value for kind2, key, value, _ in entry[3] if kind2 == "attribute"}
                        tables = {key: number_range(table_body_values(body2))
                                  for kind2, key, _, body2 in entry[3] if kind2 == "group" and key in ("rise_constraint", "fall_constraint")}
                        self.pins[argument].append({
                            "timing_type": attributes.get("timing_type"), "related_pin": attributes.get("related_pin"),
                            "when": attributes.get("when"), "sdf_cond": attributes.get("sdf_cond"), "tables": tables,
                        })

    def groups(self, port, bit):
        """Timing groups of the pin groups that hold this port or bit."""
        found = []
        for name, groups in self.pins.items():
            match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", name)
            if not match or match.group(1) != port:
                continue
            if match.group(2) is None:
                found += groups
            elif bit is not None:
                high = int(match.group(2))
                low = int(match.group(3)) if match.group(3) else high
                if min(high, low) <= bit <= max(high, low):
                    found += groups
        return found


def table_body_values(body):
    return " ".join(argument for kind, name, argument, _ in body if kind == "complex" and name == "values")


# SDF entries

PORT = r"(?:\(COND\s+(?P<{c}>[^()]+?)\s+)?\((?P<{e}>posedge|negedge)\s+(?P<{p}>[A-Za-z_][A-Za-z0-9_]*)(?:\[(?P<{b}>\d+)\])?\)\)?"
ENTRY = re.compile(
    r"^(?P<indent>\s*)\((?P<kind>SETUP|HOLD)\s+"
    + PORT.format(c="dcond", e="dedge", p="data", b="dbit") + r"\s+"
    + PORT.format(c="rcond", e="redge", p="ref", b="rbit")
    + r"\s+(?P<value>\([-0-9.:]*\))\)\s*$")
WIDTH_ENTRY = re.compile(
    r"^(?P<indent>\s*)\(WIDTH\s+" + PORT.format(c="rcond", e="redge", p="ref", b="rbit") + r"\s+(?P<value>\([-0-9.:]*\))\)\s*$")
VALUE_TRIPLE = re.compile(r"\(\s*(-?[\d.]*)\s*:\s*(-?[\d.]*)\s*:\s*(-?[\d.]*)\s*\)")
DATA_PIN = re.compile(r"^\s*\((?:SETUP|HOLD)\s+(?:\(COND\s+[^()]+?\s+)?\((?:posedge|negedge)\s+([A-Za-z_][A-Za-z0-9_]*)")


def balanced(line):
    return line.count("(") == line.count(")")


def zeroed(line):
    """The entry with each of its limits at 0."""
    return VALUE_TRIPLE.sub(lambda match: "(" + ":".join("0.0000" if part else "" for part in match.groups()) + ")", line)


def unescape(name):
    return name.replace("\\", "")


def read_instance_list(path):
    """The instances of a list file: one a line, # starts a comment."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise EditError(f"{path}:{number}: one instance a line, found {line!r}")
        names.append(line)
    if not names:
        raise EditError(f"{path}: no instance listed")
    if len(set(names)) != len(names):
        raise EditError(f"{path}: an instance is listed twice")
    return names


def netlist_instances(path):
    """Instance names of a flat netlist, as the SDF names them without escapes."""
    names = set()
    declaration = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                names.add(match.group(2).lstrip("\\"))
    return names


def check_listed(listed, netlist, list_path):
    missing = [name for name in listed if name not in netlist]
    if missing:
        raise EditError(f"{list_path}: {len(missing)} listed instances are not in the netlist: {', '.join(missing[:10])}")


class SramMapper:
    """Maps one SRAM type's SDF entries onto its model's checks, with the Liberty's groups beside them."""

    def __init__(self, cell_type, pdk_root, corner):
        base = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
        model_path = base / "verilog" / f"{cell_type}.v"
        liberty_path = base / "lib" / f"{cell_type}_{corner}.lib"
        for path in (model_path, liberty_path):
            if not path.is_file():
                raise EditError(f"{cell_type}: missing kit file {path}")
        self.cell_type = cell_type
        self.model = SramModel(cell_type, model_path)
        self.liberty = SramLiberty(cell_type, liberty_path)
        self.model_path = model_path
        self.liberty_path = liberty_path
        self.names = self.model.names()
        self.counts = Counter()
        self.notes = Counter()
        self.compared = {}

    def model_check(self, kind, data, dedge, ref, redge, line):
        if kind == "WIDTH":
            found = [c for c in self.model.checks if c["kind"] == "width" and c["ref"] == (redge, ref)]
        else:
            found = [c for c in self.model.checks if c["kind"] == "setuphold" and c["ref"] == (redge, ref)
                     and c["data"] == (dedge, data)]
        if len(found) != 1:
            raise EditError(f"{self.cell_type}: {len(found)} model checks for the SDF entry {line.strip()}")
        return found[0]

    def liberty_group(self, kind, data, bit, dedge, ref, redge, sdf_cond, line):
        if kind == "WIDTH":
            wanted, pin, table = "min_pulse_width", ref, "rise_constraint" if redge == "posedge" else "fall_constraint"
        else:
            wanted = f"{'setup' if kind == 'SETUP' else 'hold'}_{'rising' if redge == 'posedge' else 'falling'}"
            pin, table = data, "rise_constraint" if dedge == "posedge" else "fall_constraint"
        found = [group for group in self.liberty.groups(pin, bit if kind != "WIDTH" else None)
                 if group["timing_type"] == wanted and group["related_pin"] == ref and group["sdf_cond"] == sdf_cond]
        if len(found) != 1:
            raise EditError(f"{self.cell_type}: {len(found)} timing groups {wanted} with sdf_cond {sdf_cond} in "
                            f"{self.liberty_path.name} for the SDF entry {line.strip()}")
        if found[0]["tables"].get(table) is None:
            raise EditError(f"{self.cell_type}: the Liberty's group for {line.strip()} has no {table}")
        return found[0], found[0]["tables"][table]

    def map(self, line):
        """The entry as the model states it, or an EditError."""
        match = ENTRY.match(line)
        kind = match.group("kind") if match else None
        if not match:
            match = WIDTH_ENTRY.match(line)
            kind = "WIDTH" if match else None
        if not match:
            raise EditError(f"{self.cell_type}: cannot read the SDF entry {line.strip()}")
        groups = match.groupdict()
        if groups.get("rbit") is not None:
            raise EditError(f"{self.cell_type}: a bit of the reference pin in {line.strip()}")
        data, dedge = groups.get("data"), groups.get("dedge")
        bit = int(groups["dbit"]) if groups.get("dbit") is not None else None
        ref, redge = groups["ref"], groups["redge"]
        dcond, rcond = groups.get("dcond"), groups.get("rcond")
        if dcond is not None and dcond != rcond:
            raise EditError(f"{self.cell_type}: different conditions on the data and the reference of {line.strip()}")
        if kind != "WIDTH":
            width = self.model.widths.get(data)
            if width is None or (width == 1) != (bit is None) or (bit is not None and bit >= width):
                raise EditError(f"{self.cell_type}: the SDF entry {line.strip()} names a pin the model does not have")
        check = self.model_check(kind, data, dedge, ref, redge, line)
        group, limits = self.liberty_group(kind, data, bit, dedge, ref, redge, rcond, line)

        values = [float(value) for value in re.findall(r"-?\d+\.?\d*", match.group("value"))]
        if not values:
            raise EditError(f"{self.cell_type}: no value in {line.strip()}")
        if any(value < limits[0] - VALUE_SLACK or value > limits[1] + VALUE_SLACK for value in values):
            raise EditError(f"{self.cell_type}: {line.strip()} lies outside the Liberty's table "
                            f"{limits[0]:.4f} to {limits[1]:.4f} in {self.liberty_path.name}")

        where = f"{self.cell_type} {line.strip()}"
        model_function = self.model.function(check["cond"], where, self.names)
        liberty_function = self.model.function(group["when"], where + " (Liberty's when)", self.names)
        if not self.same(model_function, liberty_function):
            if liberty_function is not None:
                raise EditError(f"{self.cell_type}: the model checks {check['text']} under {check['cond']}, the Liberty "
                                f"under when {group['when']}, for {line.strip()}")
            self.notes["model condition where the Liberty states none"] += 1
        if group["when"] is not None and group["sdf_cond"] is not None:
            sdf_function = self.model.function(group["sdf_cond"], where + " (Liberty's sdf_cond)", self.names)
            if not self.same(sdf_function, liberty_function):
                self.notes[f"Liberty's sdf_cond {group['sdf_cond']} differs from its when {group['when']}"] += 1

        port = f"{data}[{bit}]" if bit is not None else data
        reference = f"(COND {check['cond']} ({redge} {ref}))" if check["cond"] else f"({redge} {ref})"
        if kind == "WIDTH":
            edited = f"{groups['indent']}(WIDTH {reference} {match.group('value')})"
        else:
            edited = f"{groups['indent']}({kind} ({dedge} {port}) {reference} {match.group('value')})"
        self.counts["entries mapped"] += 1
        if edited.strip() != line.strip():
            self.counts["entries rewritten"] += 1
        key = (kind, port, dedge, ref, redge) if kind != "WIDTH" else (kind, None, None, ref, redge)
        return edited, key

    def same(self, first, second):
        key = (first, second)
        if key not in self.compared:
            self.compared[key] = same_function(first, second)
        return self.compared[key]

    def expected_keys(self):
        """Every entry that the model needs, so that none keeps the model's own limit."""
        keys = set()
        for check in self.model.checks:
            redge, ref = check["ref"]
            if check["kind"] == "width":
                keys.add(("WIDTH", None, None, ref, redge))
                continue
            dedge, data = check["data"]
            width = self.model.widths[data]
            ports = [data] if width == 1 else [f"{data}[{bit}]" for bit in range(width)]
            for kind in ("SETUP", "HOLD"):
                for port in ports:
                    keys.add((kind, port, dedge, ref, redge))
        return keys


# the edit

def edit(arguments):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise EditError("PDK_ROOT is not set")
    corner = SRAM_CORNERS.get(arguments.corner)
    if corner is None:
        raise EditError(f"corner {arguments.corner} is neither slow nor fast")
    listed = []
    if arguments.off_list:
        listed = read_instance_list(arguments.off_list)
        if not arguments.netlist:
            raise EditError("--off-list needs --netlist")
        check_listed(listed, netlist_instances(arguments.netlist), arguments.off_list)
    off = set(listed)

    mappers = {}
    sram_instances = defaultdict(int)
    off_seen = Counter()
    scan_zeroed = Counter()
    problems = []
    cell_type = instance = None
    in_checks = False
    sram_keys = {}
    source = Path(arguments.sdf)
    if not source.is_file():
        raise EditError(f"missing SDF {source}")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(out.suffix + ".partial")

    with open(source) as handle, open(temporary, "w") as written:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE "):
                cell_type = stripped[len("(CELLTYPE "):].rstrip(")").strip().strip('"')
                instance = None
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
                if cell_type.startswith(SRAM_PREFIX):
                    if cell_type not in mappers:
                        mappers[cell_type] = SramMapper(cell_type, pdk_root, corner)
                    if (cell_type, instance) not in sram_keys:
                        sram_instances[cell_type] += 1
                        sram_keys[(cell_type, instance)] = set()
            elif stripped.startswith("(TIMINGCHECK"):
                in_checks = True
            elif in_checks and stripped == ")":
                in_checks = False
            elif in_checks and stripped.startswith("("):
                if not balanced(stripped):
                    raise EditError(f"{source}:{number}: a check entry over several lines, which this edit does not read")
                kind = stripped[1:].split(None, 1)[0]
                if kind not in CHECK_KINDS:
                    raise EditError(f"{source}:{number}: unknown check {kind}")
                if cell_type.startswith(SRAM_PREFIX):
                    try:
                        edited, key = mappers[cell_type].map(line.rstrip("\n"))
                    except EditError as error:
                        problems.append(f"{source.name}:{number} {instance}: {error}")
                        written.write(line)
                        continue
                    keys = sram_keys[(cell_type, instance)]
                    if key in keys:
                        problems.append(f"{source.name}:{number} {instance}: a second entry for {key}")
                    keys.add(key)
                    line = edited + "\n"
                elif instance in off:
                    line = zeroed(line)
                    off_seen[instance] += 1
                elif arguments.scan_data_off and kind in ("SETUP", "HOLD"):
                    data_pin = DATA_PIN.match(line)
                    if data_pin and data_pin.group(1) == "SCD":
                        line = zeroed(line)
                        scan_zeroed[cell_type] += 1
            written.write(line)
    if in_checks:
        problems.append(f"{source}: the file ends inside a TIMINGCHECK")
    # Every check of every SRAM model must get its value, so that none keeps the model's own limit.
    for (name, sram), keys in sorted(sram_keys.items()):
        missing = mappers[name].expected_keys() - keys
        if missing:
            problems.append(f"{sram} ({name}): {len(missing)} model checks get no value from the SDF, "
                            f"among them {sorted(missing, key=str)[:3]}")
    not_in_sdf = [name for name in listed if name not in off_seen]
    if not_in_sdf:
        problems.append(f"{len(not_in_sdf)} listed instances have no timing check in the SDF: {', '.join(not_in_sdf[:10])}")
    if problems:
        temporary.unlink(missing_ok=True)
        shown = "\n  ".join(problems[:20])
        more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
        raise EditError(f"{len(problems)} entries or instances could not be mapped:\n  {shown}{more}")
    temporary.replace(out)

    summary = {
        "sdf": str(source), "out": str(out), "corner": arguments.corner, "sram_corner": corner,
        "sram": {
            name: {
                "instances": sram_instances[name], "entries mapped": mapper.counts["entries mapped"],
                "entries rewritten": mapper.counts["entries rewritten"], "notes": dict(mapper.notes),
                "model": str(mapper.model_path), "liberty": str(mapper.liberty_path),
                "model checks": len(mapper.model.checks),
            } for name, mapper in sorted(mappers.items())
        },
        "off_list": arguments.off_list, "off_instances": len(listed), "off_entries": sum(off_seen.values()),
        "off_entries_by_instance": dict(off_seen),
        "scan_data_off": bool(arguments.scan_data_off), "scan_data_entries": dict(scan_zeroed),
    }
    if arguments.summary:
        Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Edit the timer's SDF for the switching record's timed runs.")
    parser.add_argument("--sdf", required=True, help="SDF that the timer wrote")
    parser.add_argument("--out", required=True, help="edited SDF to write")
    parser.add_argument("--corner", required=True, help="slow or fast: the corner of the SRAMs' Liberty")
    parser.add_argument("--netlist", help="the netlist that the SDF times, to find the listed instances in")
    parser.add_argument("--off-list", help="instances whose checks are switched off, one a line")
    parser.add_argument("--scan-data-off", action="store_true", help="set the scan flops' SCD setup and hold limits to 0")
    parser.add_argument("--summary", help="JSON file of the edit's counts")
    arguments = parser.parse_args()
    try:
        summary = edit(arguments)
    except EditError as error:
        print(f"sdf_edit: FAIL: {error}", file=sys.stderr)
        return 1
    for name, facts in summary["sram"].items():
        notes = "; ".join(f"{count} {note}" for note, count in sorted(facts["notes"].items()))
        print(f"sdf_edit: {name}: {facts['instances']} instances, {facts['entries mapped']} check entries mapped "
              f"({facts['entries rewritten']} rewritten) onto the model's {facts['model checks']} checks"
              + (f"; {notes}" if notes else ""))
    print(f"sdf_edit: {summary['off_entries']} check entries of {summary['off_instances']} listed instances set to 0")
    if summary["scan_data_off"]:
        print(f"sdf_edit: {sum(summary['scan_data_entries'].values())} SCD setup and hold entries set to 0 on "
              + ", ".join(f"{count} of {cell}" for cell, count in sorted(summary["scan_data_entries"].items())))
    print(f"sdf_edit: wrote {summary['out']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
