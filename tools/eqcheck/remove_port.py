# Netlist for eqcheck: without a port, and without the spare cells

import argparse
import re
import sys

SPARE = re.compile(r"spare_")
SPARE_KINDS = {"inv", "buf", "nand2", "nor2", "a21oi", "o21ai", "xor2", "mux2", "dlygate4sd3", "antennanp", "sdfrbp",
               "tiehi", "tielo"}
SCAN_PATH_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")
LOCKUP_LATCHES = re.compile(r"sg13g2_dl[lh]r")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |[\w$]+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+ |[^()\\])*?)\s*\)")
NET = re.compile(r"\\\S+ |\d+'[bh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?")


class NetlistError(Exception):
    pass


def say(text):
    print(f"remove_port: {text}", flush=True)


def pin_directions(paths):
    """{cell: {pin: direction}} of the Liberty files."""
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\bdirection\s*:\s*"?(\w+)"?|[{}]')
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        for found in token.finditer(text):
            if found.group(1):
                stack.append((found.group(1), found.group(2)))
            elif found.group(3):
                groups = [name for kind, name in stack if kind in ("cell", "pin", "bus")]
                kinds = [kind for kind, _ in stack if kind in ("cell", "pin", "bus")]
                if kinds[:1] == ["cell"] and len(kinds) >= 2:
                    cells.setdefault(groups[0], {})[groups[1]] = found.group(3)
            elif found.group(0) == "{":
                stack.append(("group", None))
            elif stack:
                stack.pop()
        if stack:
            raise NetlistError(f"{path}: the Liberty file ends inside a group")
    return cells


def nets_of(expression, where):
    """The nets of one connection: a net, a constant, or a concatenation of them."""
    parts = NET.findall(expression + " ")
    rest = NET.sub("", expression + " ")
    if rest.strip(" \t\n{},"):
        raise NetlistError(f"{where}: cannot read the connection {expression!r}")
    return [part.lstrip("\\").strip() for part in parts if "'" not in part]


def read_module(text):
    """The instances of module pce: [(span, master, name, {pin: [nets]})], and its ports."""
    top = re.search(r"^module\s+pce\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if top is None:
        raise NetlistError("no module pce")
    instances = []
    for found in INSTANCE.finditer(text, top.start(2), top.end(2)):
        master, name, body = found.groups()
        if master in ("module", "assign", "wire", "input", "output", "inout"):
            continue
        where = f"instance {name.strip()}"
        connections = {}
        written = {}
        rest = CONNECTION.sub("", body)
        if rest.replace(",", "").strip():
            raise NetlistError(f"{where}: cannot read {rest.strip()[:60]!r}")
        for pin, expression in CONNECTION.findall(body):
            connections[pin] = nets_of(expression, where)
            written[pin] = expression
        instances.append((found.span(), master, name.lstrip("\\").strip(), connections, written))
    ports = {name.strip() for name in top.group(1).split(",")}
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+ |[\w$\[\]]+)\s*=\s*(\\\S+ |[\w$\[\]']+)\s*;", top.group(2), re.M):
        aliases.setdefault(right.lstrip("\\").strip(), []).append(left.lstrip("\\").strip())
    return top, instances, ports, aliases


def drop_spares(text, liberty):
    """The netlist without its spare cells and the nets that only they use."""
    directions = pin_directions(liberty)
    top, instances, ports, aliases = read_module(text)
    loads = {}
    drivers = {}
    for span, master, name, connections, _ in instances:
        if master not in directions:
            raise NetlistError(f"instance {name}: no Liberty cell {master}")
        for pin, nets in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"instance {name}: {master} has no pin {pin}")
            for net in nets:
                (drivers if direction == "output" else loads).setdefault(net, []).append((name, master, pin))
    by_name = {name: (master, connections, written) for _, master, name, connections, written in instances}
    spares = {name for name in by_name if SPARE.match(name)}

    # every dropped cell must be of a spare kind
    for name in sorted(spares):
        master = by_name[name][0]
        kind = re.fullmatch(r"sg13g2_([a-z0-9]+?)(_\d+)?", master)
        if not kind or kind.group(1) not in SPARE_KINDS:
            raise NetlistError(f"would drop {name}, a {master}, which no spare cluster holds")

    # The loads of a spare's output must be spares or scan inputs, through the chain's buffers and lockup latch.
    def scan_input(net, depth=0):
        if depth > 20:
            return False
        for load, master, pin in loads.get(net, []):
            if load in spares or pin == "SCD" or (pin == "D" and LOCKUP_LATCHES.match(master)):
                continue
            outputs = [n for p, nets in by_name[load][1].items() if directions[master].get(p) == "output" for n in nets]
            if not (SCAN_PATH_CELLS.match(master) and outputs and all(scan_input(n, depth + 1) for n in outputs)):
                return False
        if not all(scan_input(alias, depth + 1) for alias in aliases.get(net, [])):
            return False
        return all(re.fullmatch(r"scan_out(\[\d+\])?", port) for port in ports if port.split("[")[0] == net.split("[")[0])
    for name in sorted(spares):
        master, connections, _ = by_name[name]
        for pin, nets in connections.items():
            if directions[master][pin] != "output":
                continue
            for net in nets:
                if not scan_input(net):
                    others = [f"{load}/{p}" for load, _, p in loads.get(net, []) if load not in spares]
                    raise NetlistError(f"spare cell {name} drives {', '.join(others) or 'a port'} through {net}, "
                                       "which is neither a spare cell nor a scan input")

    # A scan input that a spare flop drove takes what drove the spare's own scan input, so the chain skips it.
    def upstream(name, depth=0):
        master, connections, written = by_name[name]
        source = connections.get("SCD", [])
        if len(source) != 1 or depth > 20:
            return "1'b0"
        driver = drivers.get(source[0], [(None,)])[0][0]
        return upstream(driver, depth + 1) if driver in spares else written["SCD"]
    bypass = {}
    for name in spares:
        master, connections, _ = by_name[name]
        for pin, nets in connections.items():
            if directions[master][pin] == "output":
                bypass.update((net, upstream(name)) for net in nets)

    # nets that only spares use, and those that the bypass leaves without a user
    used = {}
    for span, master, name, connections, _ in instances:
        for nets in connections.values():
            for net in nets:
                used.setdefault(net, set()).add(name in spares)
    for right, lefts in aliases.items():
        for net in [right, *lefts]:
            used.setdefault(net, set()).add(False)
    alone = {net for net, users in used.items() if (users == {True} or net in bypass) and net.split("[")[0] not in ports}

    # take out the cells, move the scan inputs that they drove, then drop the declarations of their nets
    def moved(found):
        nets = nets_of(found.group(2), "a bypassed connection")
        if any(net in bypass for net in nets):
            if len(nets) != 1:
                raise NetlistError(f"a spare's output is part of the connection {found.group(0)!r}")
            return f".{found.group(1)}({bypass[nets[0]]})"
        return found.group(0)
    pieces = []
    last = top.start(2)
    for span, master, name, connections, _ in instances:
        pieces.append(text[last:span[0]])
        if name not in spares:
            pieces.append(CONNECTION.sub(moved, text[span[0]:span[1]]))
        last = span[1]
    rest = re.sub(r"^(\s*assign\s+(?:\\\S+ |[\w$\[\]]+)\s*=\s*)(\\\S+ |[\w$\[\]']+)(\s*;)",
                  lambda m: m.group(1) + bypass.get(m.group(2).lstrip("\\").strip(), m.group(2)) + m.group(3),
                  text[last:top.end(2)], flags=re.M)
    text = text[:top.start(2)] + "".join(pieces) + rest + text[top.end(2):]
    declaration = re.compile(r"^[ \t]*wire[ \t]+(\\\S+ |[\w$]+)[ \t]*;[ \t]*\n", re.M)
    text = declaration.sub(lambda m: "" if m.group(1).lstrip("\\").strip() in alone else m.group(0), text)
    moves = sum(1 for _, master, name, connections, _ in instances if name not in spares
                for nets in connections.values() for net in nets if net in bypass)
    say(f"dropped {len(spares)} spare cells and {len(alone)} nets, and moved {moves} scan inputs past them")
    return text


def remove_port(text, port):
    # take the port out of the module header
    header = re.search(r"module\s+pce\s*\((.*?)\);", text, re.S)
    if header is None:
        raise NetlistError("no header of module pce")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise NetlistError(f"module pce has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # keep its driver on a plain wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise NetlistError(f"found {count} output declarations of {port}")
    say(f"took port {port} off")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", action="append", default=[], help="port to take off, kept as a wire")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file with the cells' pin directions")
    parser.add_argument("--spares", action="store_true", help="drop the spare_* cells and the nets only they use")
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as handle:
            text = handle.read()
        if arguments.spares:
            if not arguments.liberty:
                raise NetlistError("--spares needs the Liberty files")
            text = drop_spares(text, arguments.liberty)
        for port in arguments.port:
            text = remove_port(text, port)
    except (NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    with open(arguments.target, "w") as handle:
        handle.write(text)
    say(f"wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
