#!/usr/bin/env python3
# Mask comparison of two layouts

import argparse
import os
import re
import sys
import time

import klayout.db as db

CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        sys.exit("compare_masks: no layer names in %s" % path)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("compare_masks: %s has no cell %s" % (path, top_name))
    return layout, top


def layer_region(layout, top, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# plant one shape on a layer, for the check's own test
def plant(arguments):
    names = layer_names(arguments.layers)
    numbers = [key for key, name in names.items() if name == arguments.plant + ".drawing"]
    if not numbers:
        sys.exit("compare_masks: no drawing layer named %s" % arguments.plant)
    layout, top = read(arguments.changed, arguments.top)
    index = layout.layer(*numbers[0])
    box = top.bbox()
    centre = box.center()
    top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print("compare_masks: planted a 1 um square of %s.drawing in %s" % (arguments.plant, arguments.out))


def compare(arguments):
    started = time.time()
    names = layer_names(arguments.layers)
    base, base_top = read(arguments.base, arguments.top)
    changed, changed_top = read(arguments.changed, arguments.top)

    # every layer of either file, by number
    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differing = []
    failing = []
    lines = []
    for key in sorted(keys):
        # a layer of the macros' own layouts may have no name in the table
        name = names.get(key, "%d/%d" % key)
        before = layer_region(base, base_top, key[0], key[1], store)
        after = layer_region(changed, changed_top, key[0], key[1], store)
        difference = before ^ after
        if difference.is_empty():
            lines.append("%-22s %7s  equal" % (name, "%d/%d" % key))
            continue
        area = difference.area() * base.dbu * base.dbu
        mask = name.split(".")[0]
        allowed = mask in CHANGEABLE
        differing.append(name)
        if not allowed:
            failing.append(name)
        lines.append("%-22s %7s  differs: %d polygons, %.3f um2%s" % (
            name, "%d/%d" % key, difference.count(), area, "" if allowed else ", not a metal-only layer"))

    report = "\n".join(lines) + "\n"
    summary = "compare_masks: %d layers, %d differ (%s), %.0f s" % (
        len(keys), len(differing), ", ".join(differing) or "none", time.time() - started)
    if failing:
        summary += "\ncompare_masks: FAIL, differing outside Metal1 to Metal5 and Via1 to Via4: %s" % ", ".join(failing)
    else:
        summary += "\ncompare_masks: PASS, only Metal1 to Metal5 and Via1 to Via4 may differ"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report + summary + "\n")
    sys.stdout.write(report + summary + "\n")
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", help="the kit's layer table (default: from PDK_ROOT)")
    parser.add_argument("--top", default="pce")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--plant", help="write a copy of CHANGED with a square on this layer to --out")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not arguments.layers:
        if not os.environ.get("PDK_ROOT"):
            sys.exit("compare_masks: set PDK_ROOT or give --layers")
        arguments.layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if arguments.plant:
        if not arguments.out:
            sys.exit("compare_masks: --plant needs --out")
        plant(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
