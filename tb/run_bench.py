#!/usr/bin/env python3
"""Testbench runs"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths, make_command  # noqa: E402

BUILD = ROOT / "build" / "bench"
RUN_TIMEOUT_S = 300
TWO_STATE_CELLS = "tb/cell_models.sv"


def kit_models(models):
    try:
        return kit_model_paths(models)
    except KitModelError as error:
        sys.exit(str(error))


def write_file_list(design, folder, four_state):
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["+define+FUNCTIONAL"]
    if four_state:
        lines += [str(path) for path in kit_models(CELL_MODELS)]
    else:
        lines.append(TWO_STATE_CELLS)
    lines += [str(path) for path in kit_models(SRAM_MODELS)]
    lines += design["files"]
    lines += design["bench"]["files"]
    file_list = folder / ("files_four_state.f" if four_state else "files.f")
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def bench_lines(output):
    # Leave out the simulator's own closing report.
    return [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]


def judge(output, exit_code):
    lines = bench_lines(output)
    faults = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line or "assertion failed" in line]
    passed = exit_code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not faults
    return passed, faults


def build_two_state(file_list, top, build):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-f", str(file_list), "--top", top,
               "--Mdir", str(build / "verilator"), "-o", top]
    print("building:", " ".join(command), flush=True)
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        sys.exit(f"build failed after {time.time() - start:.1f} s, see {build / 'build.log'}")
    print(f"built in {time.time() - start:.1f} s", flush=True)
    return build / "verilator" / top


def run_command(command, log):
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        exit_code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {RUN_TIMEOUT_S} s\n"
        exit_code = -1
    log.write_text(output)
    return output, exit_code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run its runs.")
    parser.add_argument("runs", nargs="*", help="plusargs of a run, such as +test=workload_wide; default: the runs in design.json")
    parser.add_argument("--four-state", action="store_true", help="run in the four-state simulator through tools/tools.mk")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed for four-state runs")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description to take the files and runs from")
    parser.add_argument("--build", default=str(BUILD), help="folder for the build and the logs, build/bench by default")
    arguments = parser.parse_args()
    build = ROOT / arguments.build

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = arguments.runs or bench["plusargs"]
    file_list = write_file_list(design, build, arguments.four_state)
    logs = build / ("logs_four_state" if arguments.four_state else "logs")
    logs.mkdir(parents=True, exist_ok=True)

    if not arguments.four_state:
        binary = build_two_state(file_list, bench["top"], build)

    failures = 0
    total = 0.0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        run_args = plusargs.split() + [f"+period_ns={period_ns}"]
        if arguments.four_state:
            command = make_command() + ["sim", f"SIM_FILES={file_list}", f"SIM_TOP={bench['top']}",
                                        f"SIM_SEED={arguments.seed}", "SIM_ARGS=" + " ".join(run_args)]
        else:
            command = [str(binary)] + run_args
        print(f"run {name} ...", flush=True)
        log = logs / (name.replace("/", "_") + ".log")
        output, exit_code, seconds = run_command(command, log)
        total += seconds
        passed, faults = judge(output, exit_code)
        figures = [line.strip() for line in bench_lines(output) if line.startswith("FIGURE")]
        verdict = "PASS" if passed else "FAIL"
        print(f"  {verdict} in {seconds:.1f} s {' '.join(figures)}", flush=True)
        if not passed:
            failures += 1
            for line in faults[:5]:
                print("  " + line)
            print(f"  log: {log}")
    print(f"{len(runs) - failures} passed, {failures} failed in {total:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
