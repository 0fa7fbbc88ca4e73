#!/usr/bin/env python3
"""Register cones of two netlists"""

import argparse
import functools
import hashlib
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

TAG = "netlist_difference"
FLOP_SUFFIX = re.compile(r"\$_\w+_$")
SYNTHESIS_NAME = re.compile(r"_\d+_")
NODE_LIMIT = 50_000
LEAF_LIMIT = 150
VECTOR_BITS = 1024


class DifferenceError(Exception):
    pass


class Undecided(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


# Liberty

def liberty_groups(text):
    """Yield (kind, name, body) of the top groups inside a Liberty library body."""
    header = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        found = header.search(text, position)
        if not found:
            return
        depth = 1
        index = found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise DifferenceError(f"group {found.group(1)} ({found.group(2)}) does not end")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield found.group(1), found.group(2), text[found.end():index - 1]
        position = index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}

    def is_input(self, pin):
        return pin in self.inputs or pin in self.buses and self.buses[pin] == "input"


def read_liberty(paths):
    """{master: Cell}, with each output's function as a parsed expression, or None for a state output."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        library = next(liberty_groups(text), None)
        if library is None or library[0] != "library":
            raise DifferenceError(f"{path} holds no library")
        for kind, name, body in liberty_groups(library[2]):
            if kind != "cell":
                continue
            cell = cells[name] = Cell(name)
            for pin_kind, pin, pin_body in liberty_groups(body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if pin_kind == "bus":
                    cell.buses[pin] = direction.group(1) if direction else "input"
                if pin_kind != "pin" or direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    formula = function.group(1) if function and "I" not in function.group(1) else None
                    cell.outputs[pin] = parse_function(formula, f"{name}/{pin}") if formula else None
    return cells


def parse_function(text, where):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), names and 0, 1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise DifferenceError(f"{where}: cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = unit()
        while peek() not in (None, ")", "+", "|"):
            operator = take() if peek() in ("*", "&", "^") else "*"
            left = ("xor" if operator == "^" else "and", left, unit())
        return left

    def unit():
        token = take()
        if token == "!":
            value = ("not", unit())
        elif token == "(":
            value = either()
            if take() != ")":
                raise DifferenceError(f"{where}: unbalanced {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = token
        else:
            raise DifferenceError(f"{where}: unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = either()
    if position != len(tokens):
        raise DifferenceError(f"{where}: trailing text in {text!r}")
    return tree


@functools.lru_cache(maxsize=None)
def parsed(function):
    return parse_function(function, "gate")


def evaluate(tree, values, ops):
    if isinstance(tree, int):
        return ops["const"](tree)
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "not":
        return ops["not"](evaluate(tree[1], values, ops))
    return ops[tree[0]](evaluate(tree[1], values, ops), evaluate(tree[2], values, ops))


BIT_OPS = {"const": lambda value: value, "not": lambda value: 1 - value, "and": lambda a, b: a & b,
           "or": lambda a, b: a | b, "xor": lambda a, b: a ^ b}


def truth_table(tree, pins):
    table = 0
    for row, bits in enumerate(itertools.product((0, 1), repeat=len(pins))):
        table |= evaluate(tree, dict(zip(pins, bits)), BIT_OPS) << row
    return table


def symmetric_classes(tree, pins):
    """Input pins grouped where swapping two leaves the function as it is, such as A and B of a NAND2."""
    used = [pin for pin in pins if pin in function_names(tree)]
    base = truth_table(tree, used)
    classes = []
    for pin in used:
        for group in classes:
            swapped = [group[0] if name == pin else pin if name == group[0] else name for name in used]
            if truth_table(tree, swapped) == base:
                group.append(pin)
                break
        else:
            classes.append([pin])
    return classes


def function_names(tree):
    if isinstance(tree, int):
        return set()
    if isinstance(tree, str):
        return {tree}
    return set().union(*(function_names(part) for part in tree[1:]))


def form(tree):
    if isinstance(tree, (int, str)):
        return str(tree)
    if tree[0] == "not":
        return f"!{form(tree[1])}"
    return f"({form(tree[1])} {dict(zip(('and', 'or', 'xor'), '*+^'))[tree[0]]} {form(tree[2])})"


# netlist

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
SIGNAL = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\").replace(" ", "")


def register_name(instance):
    return FLOP_SUFFIX.sub("", instance)


class Netlist:
    """A flat netlist: each net's driver and loads, the ports, and the masters of the instances."""

    def __init__(self, path, cells):
        self.path = path
        text = Path(path).read_text()
        top = re.search(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
        if top is None:
            raise DifferenceError(f"{path} holds no module")
        body = top.group(2)
        if re.search(r"^\s*assign\b", body, re.M):
            raise DifferenceError(f"{path} has assign statements, which this reader does not follow")
        self.inputs, self.outputs = set(), set()
        for direction, high, low, name in DECLARATION.findall(body):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for found in INSTANCE.finditer(body):
            master, name, connection_text = found.group(1), plain(found.group(2)), found.group(3)
            if master in ("input", "output", "wire", "assign"):
                continue
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            self.master[name] = cell
            pins = self.pins[name] = {}
            for pin, expression in CONNECTION.findall(connection_text):
                signals = [plain(part) for part in SIGNAL.findall(expression + " ")]
                if len(signals) == 1 and pin not in cell.buses:
                    pins[pin] = signals[0]
                else:
                    for index, signal in enumerate(reversed(signals)):
                        pins[f"{pin}[{index}]"] = signal
            for pin, net in pins.items():
                bus = pin.split("[")[0]
                if pin in cell.outputs or bus in cell.buses and cell.buses[bus] == "output":
                    if net in self.driver:
                        raise DifferenceError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise DifferenceError(f"{path}: no Liberty cell for {', '.join(sorted(unknown))}")
        say(f"read {path}: {len(self.master)} instances, {len(self.driver)} driven nets")

    def registers(self):
        """{register name: instance} of the instances with a state output."""
        found = {}
        for name, cell in self.master.items():
            if cell.outputs and all(function is None for function in cell.outputs.values()) and cell.inputs \
                    and not cell.buses and "tie" not in cell.name:
                found[register_name(name)] = name
        return found


# structure

class Structure:
    """Canonical numbers of nets across netlists: two nets get one number where they are built alike from
    the same leaves, with buffers passed through, inverter pairs cancelled and interchangeable pins sorted."""

    def __init__(self):
        self.numbers = {}
        self.nodes = []
        self.shapes = {}

    def intern(self, node):
        number = self.numbers.get(node)
        if number is None:
            number = self.numbers[node] = len(self.nodes)
            self.nodes.append(node)
        return number

    def shape(self, cell, pin):
        """The function of an output, its interchangeable input classes, and whether it is a buffer or an
        inverter."""
        key = (cell.name, pin)
        if key not in self.shapes:
            tree = cell.outputs[pin]
            classes = symmetric_classes(tree, cell.inputs)
            role = "buffer" if isinstance(tree, str) else "inverter" if tree[0] == "not" and isinstance(tree[1], str) \
                else "gate"
            self.shapes[key] = (form(tree), tuple(tuple(group) for group in classes), role)
        return self.shapes[key]

    def leaf(self, netlist, net):
        if net in netlist.inputs:
            return self.intern(("port", net))
        if net not in netlist.driver:
            return self.intern(("open", net))
        instance, pin = netlist.driver[net]
        cell = netlist.master[instance]
        if cell.name.startswith("sg13g2_tie"):
            value = 1 if "hi" in cell.name else 0
            if SYNTHESIS_NAME.fullmatch(instance):
                return self.intern(("tie", "constant", "", value))
            return self.intern(("tie", instance, pin, value))
        if pin == "Q_N" and "Q" in cell.outputs:
            return self.intern(("gate", "!A", (("A",),), ((self.intern(("state", register_name(instance), "Q")),),)))
        return self.intern(("state", register_name(instance), pin))

    def number(self, netlist, net, memo):
        """The canonical number of a net, found without recursion since cones run thousands of gates deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            cell = netlist.master[driver[0]] if driver else None
            if driver is None or cell.outputs.get(driver[1]) is None or cell.name.startswith("sg13g2_tie"):
                memo[current] = self.leaf(netlist, current)
                stack.pop()
                continue
            instance, pin = driver
            _, classes, _ = self.shape(cell, pin)
            inputs = [netlist.pins[instance].get(name) for group in classes for name in group]
            if None in inputs:
                raise DifferenceError(f"{netlist.path}: {instance} leaves an input open")
            pending = [name for name in inputs if name not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            memo[current] = self.gate(cell, pin, [[memo[netlist.pins[instance][name]] for name in group]
                                                  for group in classes])
        return memo[net]

    def gate(self, cell, pin, groups):
        function, classes, role = self.shape(cell, pin)
        if role == "buffer":
            return groups[0][0]
        inner = self.nodes[groups[0][0]]
        if role == "inverter" and inner[0] == "gate" and inner[1] == "!A":
            return inner[3][0][0]
        if role == "inverter":
            function, classes = "!A", (("A",),)
        return self.intern(("gate", function, classes, tuple(tuple(sorted(group)) for group in groups)))

    def leaves(self, number, limit=None):
        """The leaves under a number, or None once there are more than limit."""
        found, seen, stack = set(), set(), [number]
        while stack:
            if limit is not None and len(found) > limit:
                return None
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            node = self.nodes[current]
            if node[0] == "gate":
                stack.extend(value for group in node[3] for value in group)
            else:
                found.add(current)
        return found

    def describe(self, number):
        node = self.nodes[number]
        if node[0] == "port":
            return f"port {node[1]}"
        if node[0] == "state":
            return f"{node[1]}/{node[2]}"
        if node[0] == "tie":
            return f"constant {node[3]}" if node[1] == "constant" else f"{node[1]}/{node[2]} ({node[3]})"
        if node[0] == "open":
            return f"open net {node[1]}"
        return f"gate {node[1]}"


# values over the structure

def walk(structure, number, values, leaf, gate):
    """The value of a number, each leaf valued by leaf(number, node) and each gate by gate(node, {pin: value}),
    kept in values; iterative, since cones run thousands of gates deep."""
    stack = [number]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        node = structure.nodes[current]
        if node[0] != "gate":
            values[current] = leaf(current, node)
        else:
            pending = [value for group in node[3] for value in group if value not in values]
            if pending:
                stack.extend(pending)
                continue
            _, _, classes, groups = node
            values[current] = gate(node, {pin: values[value] for pins, group in zip(classes, groups)
                                          for pin, value in zip(pins, group)})
        stack.pop()
    return values[number]


# random vectors

class Simulation:
    """The value of each number under the same random vectors in every netlist, a leaf's vector drawn from
    its name, so that a difference found here is a real one."""

    def __init__(self, structure, seed):
        self.structure = structure
        self.seed = seed
        self.mask = (1 << VECTOR_BITS) - 1
        self.values = {}

    def of(self, number):
        def leaf(current, node):
            if node[0] == "tie":
                return self.mask if node[3] else 0
            digest = hashlib.shake_256(f"{self.seed} {self.structure.describe(current)}".encode())
            return int.from_bytes(digest.digest(VECTOR_BITS // 8), "little")

        ops = dict(BIT_OPS, const=lambda value: self.mask if value else 0, **{"not": lambda value: value ^ self.mask})
        return walk(self.structure, number, self.values, leaf,
                    lambda node, inputs: evaluate(parsed(node[1]), inputs, ops))


# exact comparison

class Decisions:
    """Reduced ordered decision diagrams over the structure's leaves, to prove two numbers equal or not."""

    def __init__(self, structure):
        self.structure = structure
        self.table = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.order = {}
        self.cache = {}
        self.memo = {}
        self.start = 0

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.table) - self.start > NODE_LIMIT:
                raise Undecided(f"more than {NODE_LIMIT} diagram nodes; equal in random vectors")
            found = self.unique[key] = len(self.table)
            self.table.append(key)
        return found

    def variable(self, leaf):
        if leaf not in self.order:
            self.order[leaf] = len(self.order)
        return self.node(self.order[leaf], 0, 1)

    def ite(self, test, high, low):
        if test < 2:
            return high if test == 1 else low
        if high == low:
            return high
        if high == 1 and low == 0:
            return test
        key = (test, high, low)
        if key in self.cache:
            return self.cache[key]
        level = min(self.table[part][0] for part in (test, high, low) if part >= 2)
        branches = []
        for side in (1, 2):
            parts = [part if part < 2 or self.table[part][0] != level else self.table[part][side]
                     for part in (test, high, low)]
            branches.append(self.ite(*parts))
        result = self.cache[key] = self.node(level, branches[0], branches[1])
        return result

    def of(self, number):
        return walk(self.structure, number, self.memo,
                    lambda current, node: node[3] if node[0] == "tie" else self.variable(current), self.apply)

    def apply(self, node, values):
        tree = parsed(node[1])
        ops = {"const": lambda value: value, "not": lambda a: self.ite(a, 0, 1),
               "and": lambda a, b: self.ite(a, b, 0), "or": lambda a, b: self.ite(a, 1, b),
               "xor": lambda a, b: self.ite(a, self.ite(b, 0, 1), b)}
        return evaluate(tree, values, ops)


# the comparison

def compare(arguments):
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    reference = Netlist(arguments.reference, cells)
    final = Netlist(arguments.final, cells) if arguments.final else None
    structure = Structure()
    memos = {name: {} for name in ("base", "reference", "final")}

    # the registers of both, by name without the synthesis suffix
    base_registers, reference_registers = base.registers(), reference.registers()
    only_base = sorted(set(base_registers) - set(reference_registers))
    only_reference = sorted(set(reference_registers) - set(base_registers))
    common = sorted(set(base_registers) & set(reference_registers))
    say(f"registers: {len(common)} in both, {len(only_base)} only in the base, {len(only_reference)} only in "
        f"the reference")
    lines = [f"base {Path(arguments.base).name}, reference {Path(arguments.reference).name}",
             f"registers in both {len(common)}, only in the base {len(only_base)}, only in the reference "
             f"{len(only_reference)}"]
    lines += [f"only in the base: {name}" for name in only_base]
    lines += [f"only in the reference: {name}" for name in only_reference]

    # each register's data pins, then the ports and macro pins that read logic
    points = []
    for name in common:
        for pin in sorted(base.master[base_registers[name]].inputs):
            if pin == "CLK":
                continue
            points.append((f"{name}/{pin}", base.pins[base_registers[name]].get(pin),
                           reference.pins[reference_registers[name]].get(pin)))
    for port in sorted(base.outputs | reference.outputs):
        points.append((f"port {port}", port if port in base.outputs else None,
                       port if port in reference.outputs else None))
    for instance, cell in sorted(base.master.items()):
        if cell.buses and instance in reference.master:
            for pin, net in sorted(base.pins[instance].items()):
                if pin.split("[")[0] in cell.buses and cell.buses[pin.split("[")[0]] == "input":
                    points.append((f"{instance}/{pin}", net, reference.pins[instance].get(pin)))

    simulation = Simulation(structure, arguments.seed)
    if arguments.only:
        points = [point for point in points if re.search(arguments.only, point[0])]
    decisions = Decisions(structure)
    differing = []
    undecided = []
    counts = defaultdict(int)
    for label, base_net, reference_net in points:
        if base_net is None or reference_net is None:
            counts["open on one side"] += 1
            differing.append((label, base_net, reference_net, "open on one side"))
            continue
        a = structure.number(base, base_net, memos["base"])
        b = structure.number(reference, reference_net, memos["reference"])
        if a == b:
            counts["equal by structure"] += 1
            continue
        if simulation.of(a) != simulation.of(b):
            counts["different"] += 1
            differing.append((label, base_net, reference_net, "different"))
            continue
        base_leaves, reference_leaves = structure.leaves(a, LEAF_LIMIT), structure.leaves(b, LEAF_LIMIT)
        if base_leaves is None or reference_leaves is None:
            other = structure.leaves(a) != structure.leaves(b)
            verdict = f"{'other leaves' if other else 'undecided'}, more than {LEAF_LIMIT} leaves; equal in random vectors"
        else:
            if len(decisions.table) > 20 * NODE_LIMIT:
                decisions = Decisions(structure)
            decisions.start = len(decisions.table)
            try:
                verdict = "equal by diagram" if decisions.of(a) == decisions.of(b) else "different"
            except Undecided as problem:
                other = base_leaves != reference_leaves
                verdict = f"{'other leaves' if other else 'undecided'}, {problem}"
                decisions = Decisions(structure)
        counts[verdict] += 1
        if sum(counts.values()) % 2000 == 0:
            say(f"{sum(counts.values())} points so far")
        if verdict.startswith("undecided"):
            undecided.append(label)
        elif verdict != "equal by diagram":
            differing.append((label, base_net, reference_net, verdict))
    say(f"{len(points)} points compared: " + ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))
    lines.append(f"points compared {len(points)}: " + ", ".join(f"{what} {count}" for what, count in sorted(counts.items())))

    lines += [f"undecided: {label}" for label in undecided]

    # the final netlist's nets by number, so that reference logic can be named there
    final_names = {}
    if final:
        for net in sorted(set(final.driver) | final.inputs):
            number = structure.number(final, net, memos["final"])
            final_names.setdefault(number, net)
        final_registers = {register_name(name): name for name in final.master}
    for label, base_net, reference_net, verdict in differing:
        lines.append("")
        lines.append(f"point {label}: {verdict}")
        if verdict == "open on one side":
            continue
        a = structure.number(base, base_net, memos["base"])
        b = structure.number(reference, reference_net, memos["reference"])
        base_leaves, reference_leaves = structure.leaves(a), structure.leaves(b)
        if final:
            register, _, pin = label.rpartition("/")
            instance = final_registers.get(register)
            final_net = final.pins[instance].get(pin) if instance else None
            lines.append(f"  final instance {instance}, pin {pin} on net {final_net}")
        lines.append(f"  base net {base_net}, {len(base_leaves)} leaves; reference net {reference_net}, "
                     f"{len(reference_leaves)} leaves")
        lines += [f"  leaf only in the reference: {structure.describe(leaf)}"
                  for leaf in sorted(reference_leaves - base_leaves, key=structure.describe)]
        lines += [f"  leaf only in the base: {structure.describe(leaf)}"
                  for leaf in sorted(base_leaves - reference_leaves, key=structure.describe)]
        if final:
            lines += new_logic(structure, b, final_names)
        say(f"{label}: {verdict}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}: {len(differing)} points differ")
    if arguments.expect is not None and len(differing) != arguments.expect:
        say(f"FAIL {len(differing)} points differ, not {arguments.expect}")
        return 1
    return 0


def new_logic(structure, number, final_names):
    """The reference cone as gates down to the nets that the final netlist holds already, by structure
    or by the same diagram."""
    lines = []
    names = {}
    order = []
    stack = [number]
    while stack:
        current = stack.pop()
        if current in names:
            continue
        node = structure.nodes[current]
        if current in final_names:
            names[current] = final_names[current]
            continue
        if node[0] != "gate":
            names[current] = structure.describe(current)
            continue
        names[current] = f"new{len(order)}"
        order.append(current)
        stack.extend(value for group in node[3] for value in group)
    if len(order) > 60:
        return [f"  {len(order)} gates of the reference have no net in the final netlist"]
    for current in order:
        node = structure.nodes[current]
        inputs = ", ".join(names[value] for group in node[3] for value in group)
        lines.append(f"  {names[current]} = {node[1]} of {inputs}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="the synthesized netlist of the release")
    parser.add_argument("--reference", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--final", help="the release's final netlist, to name the logic in")
    parser.add_argument("--only", help="compare only the points whose names match this expression")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random vectors")
    parser.add_argument("--expect", type=int, help="fail unless exactly this many points differ")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except DifferenceError as problem:
        say(f"FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
