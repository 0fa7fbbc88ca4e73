#!/usr/bin/env python3
"""Layout rules that the sign-off does not measure"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
TAG = "layout_rules"
TOP_METAL_2 = 134
REPORTED = 5


def say(text):
    print(f"{TAG}: {text}", flush=True)


def outline_checked_elsewhere():
    """Whether the floorplan check already holds the die at the reserved outline."""
    path = ROOT / "scripts" / "check_floorplan.py"
    if not path.is_file():
        return False
    text = path.read_text()
    return ("def check_outline" in text and re.search(r"^DIE_WIDTH = 2072\.64$", text, re.M) is not None
            and re.search(r"^DIE_HEIGHT = 1292\.76$", text, re.M) is not None)


def top_metal_2_shapes(layout, top):
    """Count of shapes on every datatype of TopMetal2 under the top cell, and the first few places."""
    count = 0
    places = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL_2:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if len(places) < REPORTED:
                box = shapes.shape().bbox().transformed(shapes.trans())
                places.append(f"{info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} "
                              f"at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")
            shapes.next()
    return count, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=str(ROOT / "build" / "pce" / "final" / "pce.gds"))
    parser.add_argument("--self-test", action="store_true",
                        help="also put a TopMetal2 box into a cell below the top and require it to be found")
    arguments = parser.parse_args()
    misses = []

    # outline at the floorplan
    if outline_checked_elsewhere():
        say("outline: skipped, scripts/check_floorplan.py already holds the die at 2072.64 x 1292.76 um "
            "(make layout-ci)")
    else:
        misses.append("scripts/check_floorplan.py no longer holds the die at the reserved outline, "
                      "and this script does not either")

    # TopMetal2 in the merged layout
    gds = Path(arguments.gds)
    if not gds.is_file():
        say(f"FAIL, cannot run: no layout {gds}")
        return 2
    start = time.time()
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    say(f"read {gds.name}, {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}, "
        f"in {time.time() - start:.0f} s")
    if len(tops) != 1 or tops[0].name != "pce":
        say("FAIL, cannot run: the layout's single top cell is not pce")
        return 2
    datatypes = sorted(layout.get_info(i).datatype for i in layout.layer_indexes()
                       if layout.get_info(i).layer == TOP_METAL_2)
    say(f"TopMetal2 datatypes in the layer table: {', '.join(map(str, datatypes)) or 'none'}")
    count, places = top_metal_2_shapes(layout, tops[0])
    say(f"TopMetal2 shapes under pce: {count}")
    if count:
        misses.append(f"{count} TopMetal2 shapes, such as " + "; ".join(places))

    # A planted box in a leaf cell must be found through the hierarchy and on an unusual datatype.
    if arguments.self_test:
        leaves = [cell for cell in layout.each_cell() if cell.is_leaf() and cell.parent_cells()]
        leaf = next((cell for cell in leaves if cell.name.startswith("sg13g2_")), leaves[0])
        layer = layout.layer(TOP_METAL_2, 22)
        leaf.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
        planted, places = top_metal_2_shapes(layout, tops[0])
        say(f"self-test: a box on 134/22 in {leaf.name} gives {planted} shapes, such as {places[0] if places else '-'}")
        if planted <= count:
            misses.append("self-test: the planted TopMetal2 box went unnoticed")

    for miss in misses:
        say("MISS " + miss)
    say("PASS" if not misses else f"FAIL, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
