#!/usr/bin/env python3
"""Control outputs of the final netlist after reset from an unknown start"""

import argparse

from netlist import (BUILD, ROOT, CELL_MODELS, SRAM_MODELS, CheckError, Netlist, finish, find_netlist, kit_paths,
                     main_guard, read_outputs, rewire, run_simulation, say)

TAG = "control_x"
BENCH = ROOT / "scripts" / "signoff" / "control_x_tb.sv"
CONTROLS = 11
MODES = {"WIDE": [], "PREC": ["+prec"]}


def check(path, folder):
    """Misses of one netlist over both functional modes."""
    say(TAG, f"netlist {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
    files = [*kit_paths(CELL_MODELS), *kit_paths(SRAM_MODELS), path, BENCH]
    folder.mkdir(parents=True, exist_ok=True)
    misses = []

    # one run in each functional mode
    for mode, plusargs in MODES.items():
        log = folder / f"control_x_{mode.lower()}.log"
        output, code = run_simulation(files, "control_x_tb", plusargs, log, TAG)
        lines = [line for line in output.splitlines() if line.startswith(TAG + ": ")]
        if code != 0:
            misses.append(f"{mode}: the simulation exited with code {code}, see {log.relative_to(ROOT)}")
        if not lines or lines[-1] != "control_x: BENCH PASS":
            misses.append(f"{mode}: the bench did not end with BENCH PASS")
        known = [line for line in lines if "never unknown" in line]
        if len(known) != CONTROLS:
            misses.append(f"{mode}: {len(known)} of {CONTROLS} control outputs stayed known")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to simulate; default: the final stage's")
    parser.add_argument("--self-test", action="store_true",
                        help="also leave the input of pkt_rx_ready's driver open in a copy and require a miss")
    arguments = parser.parse_args()

    path = find_netlist(arguments.netlist, TAG)
    misses = check(path, BUILD)

    # An open input makes the output unknown for good, which the bench must see.
    if arguments.self_test:
        cells = kit_paths(CELL_MODELS) + kit_paths(SRAM_MODELS)
        netlist = Netlist(path, read_outputs(cells))
        driver = netlist.drivers.get(netlist.resolve("pkt_rx_ready"))
        if driver is None or "A" not in netlist.instances[driver[0]][1]:
            raise CheckError("pkt_rx_ready has no driver with an input A to leave open")
        spoiled = BUILD / "self_test" / "control_open.v"
        say(TAG, f"self-test: input A of {driver[0]} left open in {spoiled.relative_to(ROOT)}")
        rewire(path, spoiled, driver[0], "A", "self_test_open")
        found = check(spoiled, BUILD / "self_test")
        for miss in found:
            say(TAG, "self-test found: " + miss)
        if not found:
            misses.append("self-test: the open input went unnoticed")
    return finish(TAG, misses)


if __name__ == "__main__":
    main_guard(TAG, main)
