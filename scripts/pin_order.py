#!/usr/bin/env python3
"""Pin order of the pce abstract, and checks of its pins."""

import argparse
import copy
import csv
import re
import sys

# the floorplan's pin edges and layers
EDGE_PATTERNS = [
    ("west", re.compile(r"smp_")),
    ("east", re.compile(r"pkt_")),
    ("south", re.compile(r"(clk_|scan_|rst_|mode_prec$|test_mode$)")),
]
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]
EDGE_TOLERANCE = 0.001


class Abstract:
    """Outline and pins of a LEF abstract, in microns."""

    def __init__(self, path):
        text = open(path).read()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        if not size:
            raise ValueError("%s has no SIZE" % path)
        self.width, self.height = float(size.group(1)), float(size.group(2))
        self.pins = {}
        for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
            use = re.search(r"USE\s+(\S+)\s*;", body)
            shapes = []
            layer = None
            for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
                for line in port.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if found:
                        layer = found.group(1)
                        continue
                    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                    if found:
                        shapes.append((layer, [float(v) for v in found.groups()]))
            self.pins[name] = {"direction": direction.group(1).lower() if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        self.layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))

    def edge(self, box):
        """The die edge that a box touches, or None."""
        x0, y0, x1, y1 = box
        if abs(x0) < EDGE_TOLERANCE:
            return "west"
        if abs(x1 - self.width) < EDGE_TOLERANCE:
            return "east"
        if abs(y0) < EDGE_TOLERANCE:
            return "south"
        if abs(y1 - self.height) < EDGE_TOLERANCE:
            return "north"
        return None


def netlist_ports(path):
    """Each port bit of the netlist's top module, with its direction."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def liberty_pins(path):
    """Each signal pin of a Liberty view's cells, with its direction."""
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r'(?<!pg_)\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else None
    return pins


def rows(abstract):
    """Signal pins with edge, layer, centre and order along the edge."""
    table = []
    for name, pin in abstract.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        table.append({"name": name, "direction": pin["direction"], "edge": abstract.edge(box),
                      "layer": layer, "x": x, "y": y})
    # Count from the south-west corner: up the west and east edges, across the south and north edges.
    for edge in ("west", "east", "south", "north", None):
        members = [row for row in table if row["edge"] == edge]
        axis = "y" if edge in ("west", "east") else "x"
        for order, row in enumerate(sorted(members, key=lambda row: (row[axis], row["name"])), 1):
            row["order"] = order
    table.sort(key=lambda row: (["west", "east", "south", "north", None].index(row["edge"]), row["order"]))
    return table


def expected_edge(name):
    """The edge that the floorplan gives a pin."""
    for edge, pattern in EDGE_PATTERNS:
        if pattern.match(name):
            return edge
    return None


def check_pins(abstract, ports):
    """Signal pins against the netlist's ports, edges and layers."""
    faults = []
    signals = {name for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        faults.append("port %s has no pin in the abstract" % name)
    for name in sorted(signals - set(ports)):
        faults.append("pin %s of the abstract is no port of the netlist" % name)
    for row in rows(abstract):
        name = row["name"]
        if name in ports and row["direction"] != ports[name]:
            faults.append("pin %s is %s in the abstract and %s in the netlist" % (name, row["direction"], ports[name]))
        edge = expected_edge(name)
        if edge is None:
            faults.append("pin %s matches no edge of the floorplan" % name)
        elif row["edge"] != edge:
            faults.append("pin %s lies on the %s edge, not the %s edge" % (name, row["edge"], edge))
        layers = {layer for layer, _ in abstract.pins[name]["shapes"]}
        if edge and layers != {EDGE_LAYERS[edge]}:
            faults.append("pin %s is on %s, not %s" % (name, ", ".join(sorted(layers)), EDGE_LAYERS[edge]))
    return faults


def check_supplies(abstract):
    """Supply pins on TopMetal1 alone, and no TopMetal2 anywhere."""
    faults = []
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            faults.append("supply pin %s is missing" % name)
            continue
        if pin["use"] != use:
            faults.append("supply pin %s has USE %s, not %s" % (name, pin["use"], use))
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append("supply pin %s is on %s, not %s alone" % (name, ", ".join(sorted(layers)) or "nothing",
                                                                   SUPPLY_LAYER))
    for layer in FORBIDDEN_LAYERS:
        if layer in abstract.layers:
            faults.append("the abstract has a %s shape" % layer)
    return faults


def check_liberty(path, pins, ports):
    """A Liberty view's pins against the netlist's ports."""
    faults = []
    for name in sorted(set(ports) - set(pins)):
        faults.append("%s lacks port %s" % (path, name))
    for name in sorted(set(pins) - set(ports)):
        faults.append("%s has pin %s, which is no port" % (path, name))
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            faults.append("%s has %s as %s, the netlist as %s" % (path, name, pins[name], ports[name]))
    return faults


def self_test(abstract, ports, libraries):
    """Plant one fault of each kind and require a miss for it."""
    misses = []

    def spoiled(what, faults):
        if not faults:
            misses.append(what)

    west = next(name for name in ports if expected_edge(name) == "west")
    model = copy.deepcopy(abstract)
    layer, box = model.pins[west]["shapes"][0]
    model.pins[west]["shapes"][0] = (layer, [model.width - (box[2] - box[0]), box[1], model.width, box[3]])
    spoiled("a sample pin on the east edge", check_pins(model, ports))

    south = next(name for name in ports if expected_edge(name) == "south")
    model = copy.deepcopy(abstract)
    model.pins[south]["shapes"] = [("Metal4", box) for _, box in model.pins[south]["shapes"]]
    spoiled("a south pin on Metal4", check_pins(model, ports))

    model = copy.deepcopy(abstract)
    model.pins["VDD"]["shapes"] = [("TopMetal2", box) for _, box in model.pins["VDD"]["shapes"]]
    spoiled("VDD on TopMetal2", check_supplies(model))

    model = copy.deepcopy(abstract)
    model.layers.add("TopMetal2")
    spoiled("a TopMetal2 shape", check_supplies(model))

    if libraries:
        path, pins = libraries[0]
        pins = dict(pins)
        pins.pop(sorted(pins)[0])
        spoiled("a Liberty view without one port", check_liberty(path, pins, ports))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--lib", action="append", default=[], help="Liberty view to check, once for each")
    parser.add_argument("--csv", help="pin order to write")
    parser.add_argument("--self-test", action="store_true", help="also plant faults and require a miss for each")
    args = parser.parse_args()

    # read the netlist's ports and the abstract
    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit("pin order: %s has no ports" % args.netlist)
    abstract = Abstract(args.lef)
    print("pin order: %d ports in %s, %d pins in %s" % (len(ports), args.netlist, len(abstract.pins), args.lef))

    # check edges, layers and supplies of the abstract
    faults = check_pins(abstract, ports) + check_supplies(abstract)
    print("pin order: abstract %s" % ("passes" if not faults else "fails"))

    # check that each Liberty view has every port
    libraries = []
    for path in args.lib:
        pins = liberty_pins(path)
        libraries.append((path, pins))
        found = check_liberty(path, pins, ports)
        print("pin order: %s has %d of %d ports%s" % (path, len(set(pins) & set(ports)), len(ports),
                                                       "" if not found else ", fails"))
        faults += found

    if args.self_test:
        misses = self_test(abstract, ports, libraries)
        for what in misses:
            faults.append("self-test: %s was not found" % what)
        print("pin order: self-test %s" % ("passes" if not misses else "fails"))

    for fault in faults:
        print("pin order: FAIL %s" % fault)
    if faults:
        sys.exit(1)

    # write the pin order
    if args.csv:
        table = rows(abstract)
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "order"])
            for row in table:
                writer.writerow([row["name"], row["direction"], row["edge"], row["layer"],
                                 "%.3f" % row["x"], "%.3f" % row["y"], row["order"]])
        counts = {edge: sum(1 for row in table if row["edge"] == edge) for edge in ("west", "east", "south")}
        print("pin order: wrote %s, %d pins, west %d, east %d, south %d" % (
            args.csv, len(table), counts["west"], counts["east"], counts["south"]))


if __name__ == "__main__":
    main()
