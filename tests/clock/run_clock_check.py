#!/usr/bin/env python3
"""Core clock phase check"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths, make_command  # noqa: E402

BUILD = ROOT / "build" / "bench" / "clock"
# each grade's clk_wide period and the folder of its runs
GRADES = {"8.333": "120", "6.944": "144"}
BENCH = "tests/clock/pce_clock_tb.sv"
TOP = "pce_clock_tb"
RUN_TIMEOUT_S = 600


def kit_models():
    try:
        return kit_model_paths(CELL_MODELS + SRAM_MODELS)
    except KitModelError as error:
        sys.exit(str(error))


def main():
    parser = argparse.ArgumentParser(description="Measure every phase of the core clock across 20 mode switches.")
    parser.add_argument("netlist", nargs="?", help="a gate-level netlist of pce; default: the RTL in design.json")
    parser.add_argument("--seeds", type=int, default=3, help="number of seeds, each with other clock phases")
    parser.add_argument("--period", choices=sorted(GRADES), default="8.333", help="clk_wide's period of the grade, in ns")
    parser.add_argument("--min-phase", type=float, help="shortest phase allowed, in ns; by default half of the period "
                                                        "at 10 ps, the grade's bar")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description to take the RTL files from")
    arguments = parser.parse_args()

    if arguments.min_phase is None:
        arguments.min_phase = round(float(arguments.period) * 50.0) / 100.0
    build = BUILD / GRADES[arguments.period]

    # file list
    build.mkdir(parents=True, exist_ok=True)
    lines = ["+define+FUNCTIONAL"]
    lines += [str(path) for path in kit_models()]
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            sys.exit(f"missing netlist {netlist}")
        lines += ["+define+GATE_LEVEL", str(netlist)]
    else:
        lines += json.loads(Path(arguments.design).read_text())["files"]
    lines.append(BENCH)
    file_list = build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    source = arguments.netlist or "RTL"
    print(f"checking core clock phases on {source}, clk_wide {arguments.period} ns, {arguments.seeds} seeds, "
          f"limit {arguments.min_phase:.2f} ns", flush=True)

    # one run a seed
    failures = 0
    for seed in range(1, arguments.seeds + 1):
        command = make_command() + ["sim", f"SIM_FILES={file_list}", f"SIM_TOP={TOP}", f"SIM_SEED={seed}",
                                    f"SIM_ARGS=+seed={seed} +wide_period_ns={arguments.period} "
                                    f"+min_phase_ns={arguments.min_phase}"]
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
            output = result.stdout + result.stderr
            exit_code = result.returncode
        except subprocess.TimeoutExpired:
            output = f"timed out after {RUN_TIMEOUT_S} s\n"
            exit_code = -1
        log = build / f"seed{seed}.log"
        log.write_text(output)
        lines = [line for line in output.splitlines() if line.strip()]
        passed = exit_code == 0 and bool(lines) and lines[-1].strip() == "CLOCK PASS"
        summary = [line for line in lines if line.startswith("mux output") or line.startswith("tree root")]
        print(f"seed {seed}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s", flush=True)
        for line in summary:
            print("  " + line)
        if not passed:
            failures += 1
            for line in [line for line in lines if "ERROR" in line][:5]:
                print("  " + line)
            print(f"  log: {log}")
    print(f"{arguments.seeds - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
