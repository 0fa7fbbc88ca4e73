#!/usr/bin/env python3
"""Power-up reset check"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tools"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths, make_command  # noqa: E402
from sim_log import bench_lines, error_reports  # noqa: E402

BUILD = ROOT / "build" / "power_up"
BENCH = "tests/power_up/pce_power_up_tb.sv"
TOP = "pce_power_up_tb"
FAULTS = ROOT / "tests" / "power_up" / "faults.toml"
SEEDS = range(1, 17)
RUN_TIMEOUT_S = 300

RELEASE = re.compile(r"^resets released at ([\d.]+) ns, simulator time (\d+)$")
RELEASE_STATE = re.compile(r"^release: queue read data \w+, queue register \w+, (equal|apart)$")
MAKE_ERROR = re.compile(r"^make(?:\[\d+\])?: \*\*\* \[.*\] Error (\d+)$")


def kit_models(models):
    try:
        return [str(path) for path in kit_model_paths(models)]
    except KitModelError as error:
        sys.exit(str(error))


def copy_sources(build, design, patch):
    """The design's files, from a patched copy of rtl/ where a patch is given."""
    files = design["files"]
    if patch is None:
        return files, None
    source = build / "source"
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", source / "rtl")
    with open(ROOT / patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", str(source), "--batch", "--forward", "--fuzz=0",
                                 "--no-backup-if-mismatch", "-s"], stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}"
    return [str(source / name) for name in files], None


def write_file_list(build, design, files):
    lines = ["+define+FUNCTIONAL"] + [f"+define+{name}" for name in design.get("defines") or []]
    lines += kit_models(CELL_MODELS) + kit_models(SRAM_MODELS) + files
    lines.append(BENCH)
    file_list = build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def run(command, log):
    """Run the bench and return its lines and exit code."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        exit_code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"timed out after {RUN_TIMEOUT_S} s\n"
        exit_code = -1
    log.write_text(output)
    return output.splitlines(), exit_code


def judge(lines, exit_code):
    """The run's faults, the assertions that fired during the resets and after their release, and whether the
    queue's read data and register were still apart at the release."""
    faults = []
    failed_step = next((MAKE_ERROR.match(line) for line in lines if MAKE_ERROR.match(line)), None)
    simulator_exit = int(failed_step[1]) if failed_step else exit_code
    lines = [line for line in lines if not MAKE_ERROR.match(line)]
    reports, unread = error_reports(lines)
    faults += [f"unread report: {line}" for line in unread]
    own = bench_lines(lines)
    faults += [line for line in own if "POWER-UP FAIL" in line or "timed out" in line]

    release = next((RELEASE.match(line) for line in own if RELEASE.match(line)), None)
    state = next((RELEASE_STATE.match(line) for line in own if RELEASE_STATE.match(line)), None)
    if release is None or state is None:
        faults.append("the bench printed no release")
        return faults, {}, {}, False
    release_ns = float(release[1])
    release_ticks = int(release[2])

    # Only a concurrent assertion may fail, and only before the release, while the start state is undefined.
    fired = {"during": defaultdict(list), "after": defaultdict(list)}
    for report in reports:
        scope = report["scope"].removeprefix(f"{TOP}.dut.")
        name = f"{scope} ({Path(report['source']).name}:{report['line']})"
        if not report["assertion"]:
            faults.append(f"{report['text']} in {name}")
            continue
        moment = "after" if report["time"] >= release_ticks else "during"
        fired[moment][name].append(report["time"] * release_ns / release_ticks)
    for name, times in fired["after"].items():
        faults.append(f"{name} failed {len(times)} times after the release, first at {times[0]:.3f} ns")

    if simulator_exit != (1 if reports else 0):
        faults.append(f"the simulator exited with {simulator_exit}")
    if not own or own[-1].strip() != "POWER-UP PASS":
        faults.append("the last line is not POWER-UP PASS")
    return faults, fired["during"], fired["after"], state[1] == "apart"


def check(name, design, patch, start, seeds, period):
    """Every start's run. The check holds when each run passes and at least one start kept the queue's read
    data and register apart through the resets, so that the start condition was still there at the release."""
    build = BUILD / f"{name}_{period}"
    build.mkdir(parents=True, exist_ok=True)
    files, error = copy_sources(build, design, patch)
    if files is None:
        print("  " + error, flush=True)
        return False, [error]
    file_list = write_file_list(build, design, files)
    draws = [start.format(seed=seed) for seed in seeds] if "{seed}" in start else [start]
    faults = []
    kept = 0
    for draw in draws:
        command = make_command() + ["-s", "sim-start", f"SIM_FILES={file_list}", f"SIM_TOP={TOP}",
                                    f"SIM_START={draw}", "SIM_THREADS=1", f"SIM_ARGS=+period_ns={period}"]
        began = time.time()
        lines, exit_code = run(command, build / f"start_{draw.replace(':', '_')}.log")
        run_faults, during, after, apart = judge(lines, exit_code)
        kept += apart
        print(f"  start {draw}: {'FAIL' if run_faults else 'pass'} in {time.time() - began:.1f} s, queue read data "
              f"and register {'apart' if apart else 'equal'} at the release", flush=True)
        for moment, fired in (("during the resets", during), ("after the release", after)):
            for assertion, times in sorted(fired.items()):
                print(f"    {moment}: {assertion}, {len(times)} times from {times[0]:.3f} ns", flush=True)
        for line in run_faults:
            if "after the release" not in line:
                print("    " + line, flush=True)
        faults += [f"start {draw}: {line}" for line in run_faults]
    print(f"  {kept} of {len(draws)} starts kept them apart through the resets", flush=True)
    if not kept:
        faults.append("no start kept the queue's read data and register apart through the resets")
    return not faults, faults


def main():
    parser = argparse.ArgumentParser(description="Hold both resets from random start states and require that no "
                                                 "assertion fails after them.")
    parser.add_argument("--patch", help="a patch of rtl/, applied with -p1 to a copy, on which the check must fail")
    parser.add_argument("--faults", action="store_true", help="run every fault of tests/power_up/faults.toml, each "
                                                              "of which must fail with its expected text")
    parser.add_argument("--seeds", type=int, default=len(SEEDS), help="random starts, seeds 1 to N")
    parser.add_argument("--period", default="8.333", help="clk_wide's period in ns")
    parser.add_argument("--design", default="design.json", help="design description of the part")
    arguments = parser.parse_args()
    design = json.loads((ROOT / arguments.design).read_text())
    seeds = list(range(1, arguments.seeds + 1))

    # the RTL as it stands
    if not arguments.patch and not arguments.faults:
        print(f"power-up check of {design['top']} from {arguments.design}, clk_wide at {arguments.period} ns, "
              f"{len(seeds)} random starts", flush=True)
        passed, faults = check("random", design, None, "random:{seed}", seeds, arguments.period)
        print("1 passed, 0 failed" if passed else "0 passed, 1 failed")
        return 0 if passed else 1

    # planted faults, each of which must fail
    if arguments.patch:
        faults = [{"name": Path(arguments.patch).stem, "patch": arguments.patch, "expect": "after the release"}]
    else:
        faults = tomllib.loads(FAULTS.read_text())["fault"]
        if not faults:
            sys.exit(f"no fault in {FAULTS}")
    missed = 0
    for fault in faults:
        print(f"fault {fault['name']}", flush=True)
        fault_seeds = seeds[:fault["seeds"]] if "seeds" in fault else seeds
        passed, lines = check(fault["name"], design, fault.get("patch"), fault.get("start", "random:{seed}"),
                              fault_seeds, arguments.period)
        caught = not passed and any(fault["expect"] in line for line in lines)
        print(f"  {fault['name']}: {'caught' if caught else 'MISSED'}", flush=True)
        missed += 0 if caught else 1
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
