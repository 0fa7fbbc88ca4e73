#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist"""

import argparse
import re

from netlist import (BUILD, LAYOUT, ROOT, CELL_MODELS, SRAM_MODELS, CheckError, Netlist, finish, find_netlist,
                     kit_paths, main_guard, read_outputs, rewire, run_simulation, say)

TAG = "scan_shift"
CHAINS = 8
BALANCE = 0.15
BENCH = ROOT / "scripts" / "signoff" / "scan_shift_tb.sv"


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


def check(path, log):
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
    for chain in range(CHAINS):
        flops, latches, inverted, start = trace_chain(netlist, chain)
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

    # the flow's own report of the chains
    report = flow_report()
    if report is None:
        say(TAG, "note: the flow's chain report build/pce/scan/chains.txt is missing, lengths come from the netlist alone")
    else:
        reported, reported_latches = report
        for chain in range(CHAINS):
            if reported.get(chain) != lengths[chain]:
                misses.append(f"chain {chain} holds {lengths[chain]} flops, the flow's report says {reported.get(chain)}")
            if reported_latches.get(chain, 0) != latch_count[chain]:
                misses.append(f"chain {chain} holds {latch_count[chain]} lockup latches, "
                              f"the flow's report says {reported_latches.get(chain, 0)}")
        say(TAG, "compared the lengths with the flow's chain report")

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
    return misses, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to shift through; default: the final stage's")
    parser.add_argument("--self-test", action="store_true",
                        help="also cut the scan enable of one flop in a copy and require a miss")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    path = find_netlist(arguments.netlist, TAG)
    misses, chains = check(path, BUILD / "scan_shift.log")

    # A flop whose scan enable is tied low loads its functional input, so the chain must break there.
    if arguments.self_test:
        victim = chains[CHAINS // 2][len(chains[CHAINS // 2]) // 2]
        spoiled = BUILD / "self_test" / "scan_enable_cut.v"
        say(TAG, f"self-test: scan enable of {victim} tied low in {spoiled.relative_to(ROOT)}")
        rewire(path, spoiled, victim, "SCE", "1'b0")
        found, _ = check(spoiled, BUILD / "self_test" / "scan_shift.log")
        for miss in found:
            say(TAG, "self-test found: " + miss)
        if not found:
            misses.append("self-test: the cut scan enable went unnoticed")
    return finish(TAG, misses)


if __name__ == "__main__":
    main_guard(TAG, main)
