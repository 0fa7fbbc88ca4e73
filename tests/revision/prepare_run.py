#!/usr/bin/env python3
"""Netlist and file list of a revision check run"""

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths  # noqa: E402

BENCH = ROOT / "tests" / "revision" / "pce_revision_tb.sv"
INSTANCE = r"^\s*(?P<master>\w+)\s+(?P<name>\\\S*u_revision\.bit{bit}_{side})\s+\(\s*\.(?P<pin>\w+)\((?P<net>[^()]*)\)"
PINS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}


class RunError(Exception):
    """A netlist that the run cannot use."""


def find_cell(text, bit, side):
    """The one tie cell of a revision bit, with its output connection."""
    pattern = re.compile(INSTANCE.format(bit=bit, side=side), re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise RunError(f"{len(found)} cells for the {side} side of revision bit {bit}, expected 1")
    cell = found[0]
    master, pin = PINS[side]
    if cell["master"] != master or cell["pin"] != pin:
        raise RunError(f"{cell['name']} is {cell['master']} with pin {cell['pin']}, expected {master} {pin}")
    return cell


def flip(text, bit):
    """Move a revision bit's net to the other cell of its pair, and the spare net to the first."""
    high = find_cell(text, bit, "high")
    low = find_cell(text, bit, "low")
    high_net = high["net"]
    low_net = low["net"]
    print(f"revision: bit {bit} pair swapped, high cell now on {low_net.strip()}, low cell on {high_net.strip()}",
          flush=True)
    edits = sorted([(high.start("net"), high.end("net"), low_net), (low.start("net"), low.end("net"), high_net)],
                   reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of pce")
    parser.add_argument("folder", help="folder of the run")
    parser.add_argument("--flip", type=int, action="append", default=[], metavar="BIT",
                        help="move this revision bit to the other cell of its pair; may be given more than once")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    folder = Path(arguments.folder)
    try:
        if not netlist.is_file():
            raise RunError(f"no netlist {netlist}")
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / "pce.v"

        # copy the netlist, with the pairs moved
        if arguments.flip:
            text = netlist.read_text()
            for bit in arguments.flip:
                if not 0 <= bit <= 7:
                    raise RunError(f"no revision bit {bit}")
                text = flip(text, bit)
            copy.write_text(text)
            bits = ", ".join(map(str, arguments.flip))
            print(f"revision: {copy} is {netlist} with bit{'s' if len(arguments.flip) > 1 else ''} {bits} moved",
                  flush=True)
        else:
            shutil.copyfile(netlist, copy)
            print(f"revision: {copy} is {netlist} as it stands", flush=True)

        # list the kit's models, the netlist and the bench
        files = [str(path) for path in kit_model_paths(CELL_MODELS + SRAM_MODELS)]
        files += [str(copy.resolve()), str(BENCH)]
        (folder / "files.f").write_text("\n".join(files) + "\n")
    except (RunError, KitModelError) as error:
        sys.exit(f"revision: cannot run: {error}")


if __name__ == "__main__":
    main()
