#!/usr/bin/env python3
"""Design description of a change"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TAG = "eco-design"

# The bench reads this folder when no run names one, relative to the root.
BENCH_VECTORS = "tb/vectors"
BENCH_DEFAULT = 'vector_folder = "tb/vectors";'


def say(text):
    print(f"{TAG}: {text}", flush=True)


class DesignError(Exception):
    """A description that cannot be moved to the copy."""


def moved(path, source):
    """A path of the copy where the copy holds the file, else the root's own."""
    if (ROOT / source / path).exists():
        return f"{source}/{path}"
    if (ROOT / path).exists():
        return path
    raise DesignError(f"{path} is neither in {source} nor in the root")


def moved_plusargs(entry, source):
    """One run's plusargs with its vector folder in the copy."""
    words = entry.split()
    folders = [word for word in words if word.startswith("+vectors=")]
    if not folders:
        return " ".join(words + [f"+vectors={moved(BENCH_VECTORS, source)}"])
    return " ".join(f"+vectors={moved(word.split('=', 1)[1], source)}" if word in folders else word
                    for word in words)


def rewrite(design, source):
    """The copy's description with every path resolved from the root."""
    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench.get(key) or []]
    bench["plusargs"] = [moved_plusargs(entry, source) for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], source)
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"], source)
    flow["sdc"] = [moved(path, source) for path in flow.get("sdc") or []]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the root")
    parser.add_argument("--out", required=True, help="the description to write")
    arguments = parser.parse_args()
    source = arguments.source.rstrip("/")

    try:
        # check the bench's own default folder
        bench_text = "".join((ROOT / source / path).read_text()
                             for path in json.loads((ROOT / source / "design.json").read_text())["bench"]["files"])
        if BENCH_DEFAULT not in bench_text:
            raise DesignError(f"the bench no longer reads {BENCH_VECTORS} by default")

        design = rewrite(json.loads((ROOT / source / "design.json").read_text()), source)
    except (DesignError, OSError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1

    copied = sum(path.startswith(source + "/") for path in design["files"])
    say(f"{copied} of {len(design['files'])} RTL files from {source}, "
        f"{len(design['bench']['plusargs'])} bench runs with their vectors there")
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
