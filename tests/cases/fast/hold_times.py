#!/usr/bin/env python3
# Read hold times of the configuration path

import argparse
import importlib.util
import json
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PROBE = Path(__file__).resolve().parent / "hold_probe.sv"
HOLD_LINE = re.compile(r"HOLD read ([0-9a-f]{4}) x(\d+): fetch (-?\d+), hold (\d+) core cycles, ([0-9.]+) ns")

# Load the bench runner for its file list and build, so that the probe sees exactly the bench's design.
runner_spec = importlib.util.spec_from_file_location("run_bench", ROOT / "tb" / "run_bench.py")
runner = importlib.util.module_from_spec(runner_spec)
runner_spec.loader.exec_module(runner)


def main():
    parser = argparse.ArgumentParser(description="Run the testbench with a probe on the configuration unit "
                                                 "and print how long each read holds the configuration path.")
    parser.add_argument("runs", nargs="+", help="plusargs of a run, such as '+test=table_floor +vectors=tests/cases/fast'")
    parser.add_argument("--design", default="design_fast.json", help="design description, design_fast.json by default")
    parser.add_argument("--build", default="build/hold_probe", help="folder for the build and the logs")
    arguments = parser.parse_args()

    # build the bench with the probe bound in
    design = json.loads((ROOT / arguments.design).read_text())
    build = ROOT / arguments.build
    file_list = runner.write_file_list(design, build, False)
    file_list.write_text(file_list.read_text() + str(PROBE) + "\n")
    binary = runner.build_two_state(file_list, design["bench"]["top"], build)
    period = design["clocks"][0]["period_ns"]

    # run each and sum up the table reads and the register reads apart
    failures = 0
    for plusargs in arguments.runs:
        print("run %s at %.3f ns ..." % (plusargs, period), flush=True)
        result = subprocess.run([str(binary)] + plusargs.split() + ["+period_ns=%s" % period], cwd=ROOT,
                                capture_output=True, text=True, timeout=runner.RUN_TIMEOUT_S)
        name = plusargs.split()[0].replace("+test=", "")
        (build / (name + ".log")).write_text(result.stdout + result.stderr)
        passed, _ = runner.judge(result.stdout + result.stderr, result.returncode)
        failures += not passed
        holds = [HOLD_LINE.search(line) for line in result.stdout.splitlines()]
        holds = [match for match in holds if match]
        if not holds:
            print("  no read seen in the log", flush=True)
            failures += 1
            continue
        for kind, test in (("table", lambda address: 0x1000 <= address < 0x1200),
                           ("register", lambda address: not 0x1000 <= address < 0x1200)):
            picked = [match for match in holds if test(int(match.group(1), 16))]
            if not picked:
                continue
            counts = sorted({int(match.group(2)) for match in picked})
            fetch = [int(match.group(3)) for match in picked]
            hold = [int(match.group(4)) for match in picked]
            apart = [float(match.group(5)) for match in picked[1:]]
            print("  %s reads: %d of %s words, fetch %d to %d, hold %d to %d (mean %.1f) core cycles, "
                  "%.0f to %.0f ns apart"
                  % (kind, len(picked), "/".join(map(str, counts)), min(fetch), max(fetch), min(hold), max(hold),
                     statistics.mean(hold), min(apart, default=0.0), max(apart, default=0.0)), flush=True)
        print("  %s" % ("BENCH PASS" if passed else "BENCH FAIL"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
