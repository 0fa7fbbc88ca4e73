#!/usr/bin/env python3
"""Planted-fault runs of the testbench"""

import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FAULTS = ROOT / "tests" / "faults" / "faults.toml"
BUILD = Path("build") / "faults"


class FaultError(Exception):
    pass


def load_faults(path):
    faults = tomllib.loads(path.read_text()).get("fault", [])
    if not faults:
        raise FaultError(f"{path.relative_to(ROOT)} lists no fault")
    for fault in faults:
        for key in ("name", "patch", "design", "runs", "expect"):
            if key not in fault:
                raise FaultError(f"fault {fault.get('name', '?')} has no {key}")
    return faults


def prepare(fault, folder):
    # copy the RTL and plant the fault
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    patch = ROOT / fault["patch"]
    result = subprocess.run(["patch", "-p1", "-d", str(folder), "--batch", "--forward", "--fuzz=0",
                             "--no-backup-if-mismatch", "-s", "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"{fault['patch']} does not apply: {(result.stdout + result.stderr).strip()}")
    changed = subprocess.run(["diff", "-rq", str(ROOT / "rtl"), str(folder / "rtl")], capture_output=True, text=True)
    if changed.returncode != 1:
        raise FaultError(f"{fault['patch']} changes no RTL file")

    # point a copy of the design description at the planted RTL
    design = json.loads((ROOT / fault["design"]).read_text())
    relative = folder.relative_to(ROOT) if folder.is_absolute() else folder
    design["files"] = [str(relative / name) if name.startswith("rtl/") else name for name in design["files"]]
    design_file = folder / "design.json"
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    return design_file


def run_fault(fault, folder):
    design_file = prepare(fault, folder)
    command = [sys.executable, str(ROOT / "tb" / "run_bench.py"), "--design", str(design_file),
               "--build", str(folder / "bench")] + fault["runs"]
    print(f"fault {fault['name']}: {fault['patch']}, {fault['design']}, {' '.join(fault['runs'])}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "bench.log").write_text(result.stdout + result.stderr)
    if "built in" not in result.stdout:
        raise FaultError(f"fault {fault['name']}: the bench did not build, see {folder / 'bench.log'}")
    logs = sorted((folder / "bench" / "logs").glob("*.log"))
    if len(logs) != len(fault["runs"]):
        raise FaultError(f"fault {fault['name']}: {len(logs)} run logs for {len(fault['runs'])} runs")
    seen = [log.name for log in logs if fault["expect"] in log.read_text(errors="replace")]
    if result.returncode == 0:
        return False, "every run passed"
    if not seen:
        return False, f"the runs failed, but no log holds '{fault['expect']}'"
    return True, f"failed as expected, '{fault['expect']}' in {', '.join(seen)}"


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on copies of the RTL with planted faults; "
                                                 "each fault must fail with its expected message.")
    parser.add_argument("names", nargs="*", help="faults to run, default every fault of the list")
    parser.add_argument("--faults", default=str(FAULTS), help="fault list")
    parser.add_argument("--build", default=str(BUILD), help="build folder under the project's root")
    arguments = parser.parse_args()

    try:
        faults = load_faults(Path(arguments.faults).resolve())
    except (FaultError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"fault runs: {error}")
    names = {fault["name"] for fault in faults}
    unknown = sorted(set(arguments.names) - names)
    if unknown:
        sys.exit(f"fault runs: no fault named {', '.join(unknown)}")
    chosen = [fault for fault in faults if not arguments.names or fault["name"] in arguments.names]

    missed = 0
    for fault in chosen:
        folder = ROOT / arguments.build / fault["name"]
        try:
            caught, detail = run_fault(fault, folder)
        except FaultError as error:
            caught, detail = False, str(error)
        print(f"  {'CAUGHT' if caught else 'MISSED'}: {detail}", flush=True)
        missed += not caught
    print(f"fault runs: {len(chosen) - missed} of {len(chosen)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
