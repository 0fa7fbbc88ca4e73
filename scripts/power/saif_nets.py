#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as a table for the stage power script."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")


def say(text):
    print(f"saif_nets: {text}", flush=True)


def tokens(text):
    for found in TOKEN.finditer(text):
        yield found.group(0)


def parse(stream):
    """The SAIF file as nested lists."""
    stack = [[]]
    for token in stream:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                sys.exit("saif_nets: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        sys.exit("saif_nets: unbalanced parentheses")
    return stack[0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def find_scope(node, path):
    if not path:
        return node
    for child in node:
        if isinstance(child, list) and len(child) > 1 and child[0] == "INSTANCE" and plain(child[1]) == path[0]:
            return find_scope(child, path[1:])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as pce_tb/dut")
    parser.add_argument("--out", required=True, help="table of net, transitions per ns and time at 1")
    args = parser.parse_args()

    with open(args.saif) as handle:
        tree = parse(tokens(handle.read()))
    if not tree or not isinstance(tree[0], list) or tree[0][0] != "SAIFILE":
        sys.exit(f"saif_nets: {args.saif} is no SAIF file")
    top = tree[0]
    header = {child[0]: child[1:] for child in top if isinstance(child, list) and child and child[0] != "INSTANCE"}
    units = {"1 ps": 1e-3, "1 ns": 1.0, "1 fs": 1e-6}
    timescale = " ".join(header.get("TIMESCALE", []))
    if timescale not in units or "DURATION" not in header:
        sys.exit(f"saif_nets: cannot read the timescale '{timescale}' or the duration")
    duration_ns = float(header["DURATION"][0]) * units[timescale]
    scope = find_scope(top, args.scope.split("/"))
    if scope is None:
        sys.exit(f"saif_nets: no scope {args.scope} in {args.saif}")

    rows = []
    unknown = 0
    for child in scope:
        if not (isinstance(child, list) and child and child[0] == "NET"):
            continue
        for net in child[1:]:
            figures = {entry[0]: float(entry[1]) for entry in net[1:] if isinstance(entry, list) and len(entry) == 2}
            if not {"T0", "T1", "TC"} <= figures.keys():
                sys.exit(f"saif_nets: net {net[0]} lacks T0, T1 or TC")
            known = figures["T0"] + figures["T1"]
            if known <= 0:
                unknown += 1
                continue
            rows.append((plain(net[0]), figures["TC"] / duration_ns, figures["T1"] / known))
    if not rows:
        sys.exit(f"saif_nets: no net in scope {args.scope}")
    with open(args.out, "w") as out:
        for name, density, duty in rows:
            out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    say(f"{len(rows)} nets over {duration_ns:.1f} ns from {args.saif}, {unknown} never known; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
