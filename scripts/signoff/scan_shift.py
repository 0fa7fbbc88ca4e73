#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist"""

import argparse
import re
from pathlib import Path

from netlist import (BUILD, LAYOUT, ROOT, CELL_MODELS, SPARE, SRAM_MODELS, CheckError, Netlist, finish, find_netlist,
                     kit_paths, main_guard, read_outputs, rewire, run_simulation, say)

TAG = "scan_shift"
CHAINS = 8
BALANCE = 0.15
BENCH = ROOT / "scripts" / "signoff" / "scan_shift_tb.sv"
CHAIN_FILE = LAYOUT / "handoff" / "pce_scan_chains.txt"


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to a scan input; returns flops, lockup latches, inversion and the input."""
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    latches = []
    inverted = False
    visited = set()
    while True:
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            return flops, latches, inverted, int(found.group(1))
        if net in visited:
            raise CheckError(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in netlist.drivers:
            raise CheckError(f"chain {chain} ends on net {net}, which nothing drives")
        name, pin = netlist.drivers[net]
        master, connections = netlist.instances[name]

        # step back through one cell of the chain
        if "SCD" in connections:
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = connections["SCD"]
        elif master.startswith(("sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_dllr", "sg13g2_dlhr")):
            latches.append(name)
            net = connections["D"]
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = connections["A"]
        elif master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = connections["A"]
        else:
            raise CheckError(f"chain {chain} passes through {master} {name}, which is no scan cell or buffer")
        net = netlist.resolve(net)


def flow_report():
    """Chain lengths and lockup latches from the flow's chain report, or None where it has none."""
    path = LAYOUT / "scan" / "chains.txt"
    if not path.is_file():
        return None
    lengths = {}
    latches = {}
    chain = None
    for line in path.read_text().splitlines():
        head = re.match(r"chain (\d+) length (\d+)$", line)
        if head:
            chain = int(head.group(1))
            lengths[chain] = int(head.group(2))
            latches[chain] = 0
        elif re.match(r"\s+lockup \S+$", line) and chain is not None:
            latches[chain] += 1
        elif not re.match(r"\s+\S+$", line):
            raise CheckError(f"cannot read the line '{line}' of {path.relative_to(ROOT)}")
    return lengths, latches


def read_chain_file(path):
    """Each chain of the hand-off's chain description: {chain: (scan_in, flops in shift order, latches)}."""
    if not path.is_file():
        raise CheckError(f"the chain description {path} is missing; make handoff writes it")
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or re.fullmatch(r"mode \w+ test_mode [01] scan_en [01]", line):
            continue
        head = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) scan_out\[(\d+)\] length (\d+)", line)
        item = re.fullmatch(r"(flop|lockup|inverter|segment) (\S+) .+", line)
        if head and head.group(1) == head.group(3) and chain is None:
            chain = int(head.group(1))
            chains[chain] = (head.group(2), [], [], int(head.group(4)))
        elif item and chain is not None:
            if item.group(1) == "flop":
                chains[chain][1].append(item.group(2))
            elif item.group(1) == "lockup":
                chains[chain][2].append(item.group(2))
        elif line == f"end chain {chain}":
            if len(chains[chain][1]) != chains[chain][3]:
                raise CheckError(f"{path} line {number}: chain {chain} lists {len(chains[chain][1])} flops, "
                                 f"its head says {chains[chain][3]}")
            chain = None
        else:
            raise CheckError(f"cannot read line {number} of {path}: '{line}'")
    if chain is not None:
        raise CheckError(f"{path} ends inside chain {chain}")
    return {key: value[:3] for key, value in chains.items()}


def compare_chain_file(described, traced):
    """Misses where the chain description and the netlist's chains differ."""
    misses = []
    if sorted(described) != sorted(traced):
        misses.append(f"the chain description holds chains {sorted(described)}, the netlist {sorted(traced)}")
    for chain in sorted(set(described) & set(traced)):
        start, flops, latches = described[chain]
        net_start, net_flops, net_latches = traced[chain]
        if start != net_start:
            misses.append(f"chain {chain} starts at {net_start}, the chain description says {start}")
        if flops != net_flops:
            at = next((i for i, pair in enumerate(zip(flops, net_flops)) if pair[0] != pair[1]),
                      min(len(flops), len(net_flops)))
            misses.append(f"chain {chain} differs from the chain description at flop {at}: the netlist has "
                          f"{net_flops[at] if at < len(net_flops) else 'no flop'}, the description "
                          f"{flops[at] if at < len(flops) else 'no flop'}")
        if latches != net_latches:
            misses.append(f"chain {chain} holds lockup latches {net_latches}, the chain description {latches}")
    return misses


def check(path, log, chain_file):
    """Misses of one netlist, and its chains as flop lists."""
    say(TAG, f"reading {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
    cells = kit_paths(CELL_MODELS)
    srams = kit_paths(SRAM_MODELS)
    netlist = Netlist(path, read_outputs(cells + srams))
    misses = []

    # trace each chain from its output
    chains = []
    inversions = []
    latch_count = {}
    traced = {}
    for chain in range(CHAINS):
        flops, latches, inverted, start = trace_chain(netlist, chain)
        traced[chain] = (f"scan_in[{start}]", flops[::-1], latches[::-1])
        chains.append(flops)
        inversions.append(inverted)
        latch_count[chain] = len(latches)
        say(TAG, f"chain {chain}: scan_in[{start}] to scan_out[{chain}], {len(flops)} flops"
                 + (f", lockup latch {' '.join(latches)}" if latches else "")
                 + (", inverted" if inverted else ""))
        if start != chain:
            misses.append(f"chain {chain} starts at scan_in[{start}]")
        if not flops:
            misses.append(f"chain {chain} holds no flop")
    lengths = [len(flops) for flops in chains]
    if sum(latch_count.values()) != 1:
        misses.append(f"the chains hold {sum(latch_count.values())} lockup latches, not one")

    # balance of the lengths
    shortest, longest = min(lengths), max(lengths)
    spread = longest / shortest - 1 if shortest else float("inf")
    say(TAG, f"lengths {' '.join(map(str, lengths))}, {shortest} to {longest}, spread {100 * spread:.1f}%")
    if spread > BALANCE:
        misses.append(f"chain lengths {shortest} to {longest} differ by more than {100 * BALANCE:.0f}%")

    # scan flops outside every chain
    chained = sum(lengths)
    scan_flops = sum(1 for master, connections in netlist.instances.values() if "SCD" in connections)
    say(TAG, f"{chained} of {scan_flops} scan flops lie on the chains")
    if chained != scan_flops:
        misses.append(f"{scan_flops - chained} scan flops lie on no chain")

    # spare flops, which shift like every other
    spare_flops = sorted(name for name, kind in netlist.spares().items() if kind == "flop")
    chained_names = {flop for flops in chains for flop in flops}
    loose = [name for name in spare_flops if name not in chained_names]
    say(TAG, f"{len(spare_flops) - len(loose)} of {len(spare_flops)} spare flops lie on the chains")
    if loose:
        misses.append(f"{len(loose)} spare flops lie on no chain, such as {loose[0]}")

    # the flow's own report of the chains
    report = flow_report()
    if report is None:
        say(TAG, f"note: the flow's chain report {(LAYOUT / 'scan' / 'chains.txt').relative_to(ROOT)} is missing, "
                 "lengths come from the netlist alone")
    else:
        reported, reported_latches = report
        for chain in range(CHAINS):
            if reported.get(chain) != lengths[chain]:
                misses.append(f"chain {chain} holds {lengths[chain]} flops, the flow's report says {reported.get(chain)}")
            if reported_latches.get(chain, 0) != latch_count[chain]:
                misses.append(f"chain {chain} holds {latch_count[chain]} lockup latches, "
                              f"the flow's report says {reported_latches.get(chain, 0)}")
        say(TAG, "compared the lengths with the flow's chain report")

    # the hand-off's chain description, which the tester reads
    found = compare_chain_file(read_chain_file(chain_file), traced)
    misses += found
    shown = chain_file.relative_to(ROOT) if chain_file.is_relative_to(ROOT) else chain_file
    say(TAG, f"compared the chains with {shown}" + (f", {len(found)} differences" if found else ", equal"))

    # shift the patterns in the simulator
    arguments = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    arguments += [f"+inverted{chain}" for chain, inverted in enumerate(inversions) if inverted]
    files = [*cells, *srams, path, BENCH]
    output, code = run_simulation(files, "scan_shift_tb", arguments, log, TAG)
    lines = [line for line in output.splitlines() if line.startswith("scan_shift: ")]
    if code != 0:
        misses.append(f"the simulation exited with code {code}, see {log.relative_to(ROOT)}")
    if not lines or lines[-1] != "scan_shift: BENCH PASS":
        misses.append("the bench did not end with BENCH PASS")
    passed = [line for line in lines if "intact" in line]
    if len(passed) != CHAINS:
        misses.append(f"{len(passed)} of {CHAINS} chains shifted their pattern intact")
    return misses, chains, traced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to shift through; default: the final stage's")
    parser.add_argument("--chains", help="the hand-off's chain description; default: the layout's handoff folder's")
    parser.add_argument("--self-test", action="store_true",
                        help="also cut the scan enable of one flop in a copy, and swap two flops in a copy of the "
                             "chain description, and require a miss for each")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    path = find_netlist(arguments.netlist, TAG)
    chain_file = Path(arguments.chains).resolve() if arguments.chains else CHAIN_FILE
    misses, chains, traced = check(path, BUILD / "scan_shift.log", chain_file)

    # A flop whose scan enable is tied low loads its functional input, so the chain must break there. The
    # flop is a spare one where the chains hold any, since those must shift like the rest.
    if arguments.self_test:
        spares = [flop for flops in chains for flop in flops if SPARE.match(flop)]
        victim = spares[len(spares) // 2] if spares else chains[CHAINS // 2][len(chains[CHAINS // 2]) // 2]
        spoiled = BUILD / "self_test" / "scan_enable_cut.v"
        say(TAG, f"self-test: scan enable of {victim} tied low in {spoiled.relative_to(ROOT)}")
        rewire(path, spoiled, victim, "SCE", "1'b0")
        found, _, _ = check(spoiled, BUILD / "self_test" / "scan_shift.log", chain_file)
        for miss in found:
            say(TAG, "self-test found: " + miss)
        if not found:
            misses.append("self-test: the cut scan enable went unnoticed")

        # Two neighbouring flops swapped in a copy of the chain description must differ from the netlist.
        lines = chain_file.read_text().splitlines()
        first = next(i for i, line in enumerate(lines)
                     if line.startswith("flop ") and lines[i + 1].startswith("flop "))
        lines[first], lines[first + 1] = lines[first + 1], lines[first]
        swapped = BUILD / "self_test" / "chains_swapped.txt"
        swapped.write_text("\n".join(lines) + "\n")
        say(TAG, f"self-test: two flops swapped in {swapped.relative_to(ROOT)}")
        found = compare_chain_file(read_chain_file(swapped), traced)
        for miss in found:
            say(TAG, "self-test found: " + miss)
        if not found:
            misses.append("self-test: two swapped flops in the chain description went unnoticed")
    return finish(TAG, misses)


if __name__ == "__main__":
    main_guard(TAG, main)
