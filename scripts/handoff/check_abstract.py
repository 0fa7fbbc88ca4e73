#!/usr/bin/env python3
"""Checks of the pce abstract against the layout: obstructions, TopMetal2 and the outline.

Run with the Python that has KLayout's module ($PYTHON_EXE). It fails on a TopMetal2 or TopVia2 shape in the
abstract or in the GDS, on any spot of Metal1 to Metal5 or TopMetal1 that the abstract neither blocks nor
holds a pin of that layer near, and on an abstract outline other than the GDS's top cell and its placement
boundary. Layer numbers come from the flow platform's layer map and layer properties. With --self-test it
also plants one fault of each kind and fails unless it finds each.
"""

import argparse
import copy
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]
# how far from a pin of its layer a spot may stay open, for the router's way to the pin, in um
PIN_CLEARANCE = 2.0
BOUNDARY = "prBoundary.boundary"
GRID = 0.001


class CheckError(Exception):
    """A check that cannot run."""


class Abstract:
    """Outline, pin shapes and obstructions of a LEF macro, in um, by layer."""

    def __init__(self, path):
        text = Path(path).read_text()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
        if not size:
            raise CheckError(f"{path} has no SIZE")
        self.origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        self.size = (float(size.group(1)), float(size.group(2)))
        self.layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
        self.pins = self.shapes(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", text, re.M | re.S))
        self.obstructions = self.shapes(re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S))

    @staticmethod
    def shapes(blocks):
        found = {}
        for block in blocks:
            layer = None
            for line in block.splitlines():
                match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if match:
                    found.setdefault(layer, []).append([float(value) for value in match.groups()])
                elif line.strip() and not re.match(r"\s*(CLASS|WIDTH|SPACING|DESIGNRULEWIDTH)\b", line):
                    raise CheckError(f"cannot read the abstract's line '{line.strip()}'")
        return found


def region(boxes):
    result = db.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(db.Box(round(x0 / GRID), round(y0 / GRID), round(x1 / GRID), round(y1 / GRID)))
    return result.merged()


def layer_numbers(flow_home):
    """GDS layer and datatype of the forbidden layers and of the placement boundary."""
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2"
    numbers = {}
    for line in (platform / "sg13g2.map").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in FORBIDDEN_LAYERS:
            numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    for layer in FORBIDDEN_LAYERS:
        if layer not in numbers:
            raise CheckError(f"the platform's layer map names no {layer}")
    for entry in ElementTree.parse(platform / "sg13g2.lyp").getroot().iter("properties"):
        if entry.findtext("name") == BOUNDARY:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            numbers[BOUNDARY] = {(int(layer), int(datatype))}
    if BOUNDARY not in numbers:
        raise CheckError(f"the platform's layer properties name no {BOUNDARY}")
    return numbers


class Layout:
    """Outline, boundary and forbidden shapes of the GDS's top cell."""

    def __init__(self, path, numbers):
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, not one")
        top = tops[0]
        self.name = top.name
        self.outline = top.dbbox()
        self.boundary = None
        self.forbidden = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in numbers[BOUNDARY]:
                box = db.Box()
                for shape in top.shapes(index).each():
                    box += shape.bbox()
                self.boundary = box.to_dtype(layout.dbu) if not box.empty() else None
            for layer in FORBIDDEN_LAYERS:
                if key in numbers[layer]:
                    count = sum(1 for _ in top.begin_shapes_rec(index).each())
                    if count:
                        self.forbidden[f"{layer} {info.layer}/{info.datatype}"] = count


def abstract_faults(abstract):
    """Forbidden layers, and spots of the blocked layers that are neither blocked nor near a pin."""
    faults = []
    for layer in FORBIDDEN_LAYERS:
        if layer in abstract.layers:
            faults.append(f"the abstract has a {layer} shape")
    x0, y0 = abstract.origin
    die = region([[-x0, -y0, abstract.size[0] - x0, abstract.size[1] - y0]])
    clearance = round(PIN_CLEARANCE / GRID)
    for layer in BLOCKED_LAYERS:
        open_area = die - region(abstract.obstructions.get(layer, []))
        open_area -= region(abstract.pins.get(layer, [])).sized(clearance)
        if not open_area.is_empty():
            box = open_area.bbox()
            faults.append(f"{layer} is open over {open_area.area() * GRID * GRID:.3f} um2 away from its pins, "
                          f"within ({box.left * GRID:.3f}, {box.bottom * GRID:.3f}) to "
                          f"({box.right * GRID:.3f}, {box.top * GRID:.3f})")
    return faults


def outline_faults(abstract, layout):
    """The abstract's outline against the GDS's top cell and its placement boundary."""
    faults = []
    x0, y0 = abstract.origin
    lef = (-x0, -y0, abstract.size[0] - x0, abstract.size[1] - y0)
    for what, box in (("top cell", layout.outline), ("placement boundary", layout.boundary)):
        if box is None:
            faults.append(f"the GDS has no {what}")
            continue
        gds = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > GRID / 2 for a, b in zip(lef, gds)):
            faults.append("the abstract's outline (%.3f, %.3f) to (%.3f, %.3f) differs from the GDS %s "
                          "(%.3f, %.3f) to (%.3f, %.3f)" % (*lef, what, *gds))
    for name, count in layout.forbidden.items():
        faults.append(f"the GDS holds {count} shapes on {name}")
    return faults


def self_test(abstract, layout):
    """Plant one fault of each kind; each must be found."""
    misses = []
    model = copy.deepcopy(abstract)
    model.layers.add("TopMetal2")
    model.obstructions.setdefault("TopMetal2", []).append([0.0, 0.0, 1.0, 1.0])
    if not abstract_faults(model):
        misses.append("a TopMetal2 obstruction")

    model = copy.deepcopy(abstract)
    width, height = model.size
    left, bottom, right, top = width / 2 - 5.0, height / 2 - 5.0, width / 2 + 5.0, height / 2 + 5.0
    model.obstructions["Metal3"] = [[0.0, 0.0, left, height], [right, 0.0, width, height],
                                    [left, 0.0, right, bottom], [left, top, right, height]]
    if not abstract_faults(model):
        misses.append("a hole of 10 by 10 um in the Metal3 obstruction mid-block")

    model = copy.deepcopy(abstract)
    model.size = (model.size[0] + 0.48, model.size[1])
    if not outline_faults(model, layout):
        misses.append("an abstract one site wider than the GDS")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--self-test", action="store_true", help="also plant one fault of each kind")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    abstract = Abstract(args.lef)
    layout = Layout(args.gds, layer_numbers(flow_home))
    print("abstract: %s is %.3f by %.3f um, obstructions on %s" % (
        args.lef, abstract.size[0], abstract.size[1], ", ".join(sorted(abstract.obstructions))))
    print("abstract: %s top cell %s spans %s, placement boundary %s" % (args.gds, layout.name, layout.outline,
                                                                       layout.boundary))
    faults = abstract_faults(abstract) + outline_faults(abstract, layout)
    if args.self_test:
        misses = self_test(abstract, layout)
        faults += [f"self-test: {what} went unnoticed" for what in misses]
        print("abstract: self-test " + ("passes" if not misses else "fails"))
    for fault in faults:
        print(f"abstract: FAIL {fault}")
    print("abstract: " + ("PASS" if not faults else f"FAIL, {len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"abstract: FAIL, cannot run: {error}")
        sys.exit(2)
