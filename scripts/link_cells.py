#!/usr/bin/env python3
"""Cell netlists linked into a flat netlist in place of black boxes"""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = IDENTIFIER + r"(?:\s*\[\d+\])?"


class LinkError(Exception):
    """A netlist or cell netlist that cannot be linked."""


def escaped(name):
    """A flat name as the netlist writes it: escaped, with a blank at its end."""
    return "\\" + name + " "


def written(net):
    """A net as it stands in a pin: an escaped name keeps the blank that ends it."""
    return net + " " if net.startswith("\\") else net


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_cells(path):
    """Ports, wires and cell instances of the one module in a cell netlist."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise LinkError(f"{path} must hold exactly one module, it holds {len(modules)}")
    name, _, body = modules[0]

    # ports and wires
    ports = {}
    for direction, high, low, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        if direction != "output":
            raise LinkError(f"{path}: the cells of {name} may have outputs only")
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            raise LinkError(f"{path}: port ranges must end at 0")
        for port in names.split(","):
            ports[port.strip()] = width
    wires = [wire.strip() for names in re.findall(r"\bwire\s+([^;]+);", body) for wire in names.split(",")]

    # instances, each pin on one bit
    cells = []
    for master, instance, pins in re.findall(r"\b(\w+)\s+(\w+)\s*\((\s*\..*?)\)\s*;", body, re.S):
        connections = re.findall(r"\.(\w+)\(\s*([\w\[\]]+)\s*\)", pins)
        if not connections:
            raise LinkError(f"{path}: instance {instance} has no pins")
        cells.append((master, instance, connections))
    if not cells:
        raise LinkError(f"{path}: module {name} has no cells")
    return name, ports, wires, cells


def pin_bits(expression, width):
    """The nets on a box pin, lowest bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expression)
        bits = list(reversed(parts))
    elif width == 1:
        bits = [expression]
    elif re.fullmatch(IDENTIFIER, expression):
        separator = " " if expression.startswith("\\") else ""
        bits = [f"{expression}{separator}[{index}]" for index in range(width)]
    else:
        raise LinkError(f"cannot read the pin expression {expression}")
    if len(bits) != width:
        raise LinkError(f"a pin of {width} bits is connected to {len(bits)} nets")
    for bit in bits:
        if not re.fullmatch(NET, bit):
            raise LinkError(f"a box pin is connected to {bit}, not to a net")
    return bits


def link(text, module, ports, wires, cells):
    """The netlist with every instance of module replaced by its cells, and the names of those instances."""
    pattern = re.compile(r"^[ \t]*" + re.escape(module) + r"\s+(" + IDENTIFIER + r")\s*\((.*?)\);[ \t]*\n", re.S | re.M)
    boxes = list(pattern.finditer(text))
    if not boxes:
        raise LinkError(f"the netlist has no instance of {module}")

    # declare the cells' own wires after the last declaration before the first box
    declarations = [found for found in re.finditer(r"^[ \t]*wire\b[^;]*;[ \t]*\n", text, re.M)
                    if found.end() <= boxes[0].start()]
    if not declarations:
        raise LinkError(f"the netlist declares no wire before the first instance of {module}")
    declared = declarations[-1].end()

    new_wires = []
    pieces = []
    last = 0
    for box in boxes:
        instance = plain(box.group(1))
        connections = dict(re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", box.group(2), re.S))
        if set(connections) != set(ports):
            raise LinkError(f"{instance} connects pins {sorted(connections)}, the cells have {sorted(ports)}")

        # nets of the ports' bits and of the cells' own wires
        nets = {}
        for port, width in ports.items():
            for index, net in enumerate(pin_bits(connections[port], width)):
                nets[f"{port}[{index}]"] = net
                if width == 1:
                    nets[port] = net
        for wire in wires:
            nets[wire] = "\\" + f"{instance}.{wire}"
            new_wires.append(f"  wire {escaped(f'{instance}.{wire}')};\n")

        # the cells under flat names
        lines = []
        for master, name, cell_pins in cells:
            for pin, net in cell_pins:
                if net not in nets:
                    raise LinkError(f"cell {name} is connected to {net}, which is neither a port bit nor a wire")
            pins = ",\n".join(f"    .{pin}({written(nets[net])})" for pin, net in cell_pins)
            lines.append(f"  {master} {escaped(f'{instance}.{name}')} (\n{pins}\n  );\n")
        pieces.append(text[last:box.start()])
        pieces.append("".join(lines))
        last = box.end()
    pieces.append(text[last:])
    linked = text[:declared] + "".join(new_wires) + "".join(pieces)[declared:]
    return linked, [plain(box.group(1)) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with black boxes")
    parser.add_argument("cells", nargs="+", help="cell netlists, one module each, named after a black box")
    parser.add_argument("-o", "--output", required=True, help="linked netlist")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    try:
        for path in arguments.cells:
            module, ports, wires, cells = read_cells(path)
            text, instances = link(text, module, ports, wires, cells)
            for instance in instances:
                print(f"link: {instance} takes the {len(cells)} cells of {module} from {path}")
    except LinkError as error:
        sys.exit(f"link: {error}")
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
