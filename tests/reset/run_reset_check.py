#!/usr/bin/env python3
"""Phase unit reset check"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths, make_command  # noqa: E402

BUILD = ROOT / "build" / "reset"
BENCH = "tests/reset/pce_reset_tb.sv"
TOP = "pce_reset_tb"
TWO_STATE_CELLS = "tb/cell_models.sv"
FAULTS = ROOT / "tests" / "reset" / "faults.toml"
# the units whose reset registers the bench must list, and their instance paths under pce
UNITS = {"rtl/pce_phase.sv": "u_phase", "rtl/pce_divider.sv": "u_phase.u_divider"}
RUN_TIMEOUT_S = 900

RESET_BRANCH = re.compile(r"always_ff\s*@\(posedge\s+[\w\[\]]+\s+or\s+negedge\s+rst_n\)\s*begin\s*"
                          r"if\s*\(!rst_n\)\s*begin(.*?)end\s+else", re.S)
ASSIGNED = re.compile(r"^\s*(\w+)\s*<=", re.M)


def reset_registers():
    """Every register that the units' RTL clears in an asynchronous reset branch, by instance path."""
    registers = set()
    for source, instance in UNITS.items():
        text = (ROOT / source).read_text()
        for branch in RESET_BRANCH.findall(text):
            registers.update(f"{instance}.{name}" for name in ASSIGNED.findall(branch))
    return registers


def kit_models(models):
    try:
        return [str(path) for path in kit_model_paths(models)]
    except KitModelError as error:
        sys.exit(str(error))


def copy_sources(build, patch):
    """The design's files, from a patched copy of rtl/ where a patch is given."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if patch is None:
        return files
    source = build / "source"
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", source / "rtl")
    with open(ROOT / patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", str(source), "--batch", "--forward", "--fuzz=0",
                                 "--no-backup-if-mismatch", "-s"], stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [str(source / name) for name in files]


def write_file_list(build, files, four_state):
    lines = ["+define+FUNCTIONAL"]
    lines += kit_models(CELL_MODELS) if four_state else [TWO_STATE_CELLS]
    lines += kit_models(SRAM_MODELS)
    lines += files
    lines.append(BENCH)
    file_list = build / ("files_four_state.f" if four_state else "files.f")
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def build_two_state(file_list, build):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-f", str(file_list), "--top", TOP, "--Mdir", str(build / "verilator"), "-o", TOP]
    print("building:", " ".join(command), flush=True)
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        print(f"build failed after {time.time() - start:.1f} s, see {build / 'build.log'}")
        return None
    print(f"built in {time.time() - start:.1f} s", flush=True)
    return build / "verilator" / TOP


def run(command, log):
    """Run the bench, print its progress lines as they come, and return its lines and exit code."""
    lines = []
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("reset ", "RESET", "table loaded", "  finishing", "%Error")) or "ssertion" in line:
                print("  " + line.rstrip("\n"), flush=True)
            if time.time() - start > RUN_TIMEOUT_S:
                process.kill()
                lines.append(f"timed out after {RUN_TIMEOUT_S} s")
                break
        exit_code = process.wait()
    print(f"  ran in {time.time() - start:.1f} s, log {log}", flush=True)
    return lines, exit_code


def judge(lines, exit_code):
    """Pass only on RESET PASS as the last bench line, with the RTL's reset registers all listed."""
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    faults = [line for line in bench_lines if "RESET FAIL" in line or "%Error" in line or "ssertion failed" in line
              or "timed out" in line]
    listed = {line.split()[1] for line in bench_lines if line.startswith("register ")}
    expected = reset_registers()
    if not expected:
        faults.append("no register with an asynchronous reset found in " + ", ".join(UNITS))
    for name in sorted(expected - listed):
        faults.append(f"the bench does not check {name}, which the RTL resets")
    for name in sorted(listed - expected):
        faults.append(f"the bench checks {name}, which the RTL does not reset")
    passed = exit_code == 0 and bool(bench_lines) and bench_lines[-1].strip() == "RESET PASS" and not faults
    return passed, faults


def check(name, patch, four_state, seed, period):
    build = BUILD / f"{name}_{period}"
    build.mkdir(parents=True, exist_ok=True)
    files = copy_sources(build, patch)
    file_list = write_file_list(build, files, four_state)
    args = [f"+period_ns={period}"]
    if four_state:
        command = make_command() + ["sim", f"SIM_FILES={file_list}", f"SIM_TOP={TOP}", f"SIM_SEED={seed}",
                                    "SIM_ARGS=" + " ".join(args)]
    else:
        binary = build_two_state(file_list, build)
        if binary is None:
            return False, ["build failed"]
        command = [str(binary)] + args
    print(f"run {name}{' with ' + patch if patch else ''} ...", flush=True)
    lines, exit_code = run(command, build / ("four_state.log" if four_state else "run.log"))
    return judge(lines, exit_code)


def main():
    parser = argparse.ArgumentParser(description="Assert the core reset in the middle of the phase unit's work and "
                                                 "check every register that it clears.")
    parser.add_argument("--patch", help="a patch of rtl/, applied with -p1 to a copy, on which the check must fail")
    parser.add_argument("--faults", action="store_true", help="run every fault of tests/reset/faults.toml, each of "
                                                              "which must fail with its expected text")
    parser.add_argument("--four-state", action="store_true", help="run in the four-state simulator through make sim")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed of a four-state run")
    parser.add_argument("--period", default="8.333", help="clk_wide's period in ns")
    arguments = parser.parse_args()
    mode = "four_state" if arguments.four_state else "two_state"

    # the RTL as it stands
    if not arguments.patch and not arguments.faults:
        print(f"reset registers in the RTL: {len(reset_registers())}", flush=True)
        passed, faults = check(mode, None, arguments.four_state, arguments.seed, arguments.period)
        for line in faults[:10]:
            print("  " + line)
        print("1 passed, 0 failed" if passed else "0 passed, 1 failed")
        return 0 if passed else 1

    # patched copies, each of which must fail
    if arguments.patch:
        faults = [{"name": Path(arguments.patch).stem, "patch": arguments.patch, "expect": "RESET FAIL"}]
    else:
        faults = tomllib.loads(FAULTS.read_text())["fault"]
        if not faults:
            sys.exit(f"no fault in {FAULTS}")
    missed = 0
    for fault in faults:
        passed, lines = check(f"{mode}_{fault['name']}", fault["patch"], arguments.four_state, arguments.seed,
                              arguments.period)
        caught = not passed and any(fault["expect"] in line for line in lines)
        print(f"  {fault['name']}: {'caught' if caught else 'MISSED'}", flush=True)
        for line in lines[:3]:
            print("    " + line)
        missed += 0 if caught else 1
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
