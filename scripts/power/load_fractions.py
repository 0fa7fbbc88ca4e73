#!/usr/bin/env python3
"""Load fractions of the candidate gating groups"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_models import SRAM_MODELS, KitModelError, kit_model_paths  # noqa: E402
from tables import show  # noqa: E402

COUNTER = "tests/power/load_counter.sv"
TWO_STATE_CELLS = "tb/cell_models.sv"
RUN_TIMEOUT_S = 120
GROUPS = [
    "config_shadow_banks",
    "config_active_banks",
    "response_words",
    "response_data",
    "running_bank_outputs",
    "biquad_x0",
    "biquad_operands",
    "biquad_products",
    "biquad_accumulator",
    "biquad_resolve",
    "biquad_filter_state",
    "detector_period_state",
    "detector_closed_header",
    "phase_quotient",
    "phase_memory_address",
    "phase_table_word",
    "phase_issue_registers",
    "phase_divider",
    "delay_read_flops",
    "range",
    "detector_fill",
    "delay_write_pointer",
    "packer_count",
    "packer_upper_word",
    "packer_header_tag",
    "queue_read_data",
]
LINE = re.compile(r"^LOAD (\w+) flops (\d+) (load|change) (\d+) fraction ([\d.]+)$")


class LoadError(Exception):
    pass


def say(text):
    print(f"load_fractions: {text}", flush=True)


def build(design, folder, counter):
    try:
        models = [str(path) for path in kit_model_paths(SRAM_MODELS)]
    except KitModelError as error:
        raise LoadError(str(error)) from None
    files = [TWO_STATE_CELLS] + models + design["files"] + design["bench"]["files"] + [counter]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "-CFLAGS", "-O1"] + files
    say("building: " + " ".join(command))
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise LoadError("build failed: " + "; ".join(errors[:5]) + f" (see {folder / 'build.log'})")
    say(f"built in {time.time() - start:.0f} s")
    return folder / "obj" / "bench"


def run(binary, test, period_ns, folder, plusargs):
    log = folder / f"{test}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+period_ns={period_ns}"] + plusargs
    say(f"running {test}")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        log.write_text(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        raise LoadError(f"{test} timed out after {RUN_TIMEOUT_S} s, see {log}") from None
    output = result.stdout + result.stderr
    log.write_text(output)
    seconds = time.time() - start

    # judge the run on the bench's own last line
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    bench = [line for line in lines if not line.startswith("LOAD ")]
    faults = [line for line in bench if "BENCH FAIL" in line or "%Error" in line or "ssertion failed" in line]
    if result.returncode != 0 or not bench or bench[-1] != "BENCH PASS" or faults:
        raise LoadError(f"{test} did not end with BENCH PASS (exit {result.returncode}"
                        + (f", {faults[0]}" if faults else "") + f"), see {log}")

    # read the counter's lines, one for each group
    cycles = [line for line in lines if line.startswith("LOAD core_cycles ")]
    if len(cycles) != 1 or not cycles[0].split()[2].isdigit() or int(cycles[0].split()[2]) == 0:
        raise LoadError(f"{test} printed no count of core cycles, see {log}")
    fabric = [line for line in lines if line.startswith("LOAD fabric_cycles ")]
    if len(fabric) != 1 or not fabric[0].split()[2].isdigit() or int(fabric[0].split()[2]) == 0:
        raise LoadError(f"{test} printed no count of fabric cycles, see {log}")
    groups = {}
    for line in lines:
        if not line.startswith("LOAD ") or line in cycles or line in fabric:
            continue
        found = LINE.match(line)
        if not found:
            raise LoadError(f"{test}: cannot parse {line!r}")
        name, flops, kind, hits, fraction = found.groups()
        if int(flops) == 0:
            raise LoadError(f"{test}: group {name} has no flops")
        groups[name] = (int(flops), kind, int(hits), float(fraction))
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise LoadError(f"{test}: no line for {', '.join(missing)}, see {log}")
    extra = [name for name in groups if name not in GROUPS]
    if extra:
        raise LoadError(f"{test}: unknown group {', '.join(extra)}")
    say(f"{test} BENCH PASS in {seconds:.0f} s, {cycles[0].split()[2]} core cycles, "
        f"{fabric[0].split()[2]} fabric cycles")
    return (int(cycles[0].split()[2]), int(fabric[0].split()[2])), groups


def table(results):
    tests = list(results)
    header = ["group", "flops", "counted on"]
    for test in tests:
        header += [f"{test} cycles", f"{test} fraction"]
    rows = []
    for name in GROUPS:
        flops, kind, _, _ = results[tests[0]][1][name]
        row = [name, str(flops), kind]
        for test in tests:
            _, _, hits, fraction = results[test][1][name]
            row += [str(hits), f"{fraction:.5f}"]
        rows.append(row)
    for index, label in enumerate(["core cycles", "fabric cycles (packer and queue groups)"]):
        total = [label, "", ""]
        for test in tests:
            total += [str(results[test][0][index]), ""]
        rows.append(total)
    return header, rows


def main():
    parser = argparse.ArgumentParser(description="Build the bench with the load counter bound in, run it, "
                                                 "and tabulate the load fractions.")
    parser.add_argument("tests", nargs="*", default=["workload_wide", "workload_prec"])
    parser.add_argument("--build", default="build/power/load", help="folder for the build and the logs")
    parser.add_argument("--out", help="RST file for the table")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    parser.add_argument("--counter", default=COUNTER, help="the bound counter module, " + COUNTER + " by default")
    arguments = parser.parse_args()
    folder = (ROOT / arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    # build once, then run each test
    try:
        binary = build(design, folder, str(Path(arguments.counter).resolve()))
        results = {test: run(binary, test, period_ns, folder, arguments.plusargs) for test in arguments.tests}
    except LoadError as error:
        say(f"FAIL {error}")
        return 1

    # print the table, and write it when asked
    header, rows = table(results)
    show(header, rows, arguments.out, "Load fractions of the candidate gating groups")
    if arguments.out:
        say(f"wrote {arguments.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
