#!/usr/bin/env python3
"""Switching record: runs a grade's switching run with a per-switch monitor and writes the grade's record

The grade is clk_wide's period (--period). At 120 MHz the run is the
testbench's own run `switching` (release 1.3's 20 mode switches under a
200 kHz load, vectors from the model) and the record runs/switching.rst; at
144 MHz it is the grade's run `switching_fast` (tests/cases/fast) and the
record runs/switching_fast.rst. Each grade is judged at half of its own
period, rounded to 10 ps, and has its own build folder, so that one layout is
recorded at both grades. tests/switching/pce_switching_monitor.sv is bound
into the testbench. The switch and packet counts come from the vectors, which
must hold no reset after the first release. It runs four times: on the RTL
and on the final netlist without delays, and on the final netlist with the
routed layout's delays at the slow and the fast corner. The script judges
every run and writes the record; it exits with 1 if any run misses or cannot
be read.

The timed runs annotate an edited copy of the timer's SDF (tests/switching/
sdf_edit.py): the SRAMs' checks as their models state them with the Liberty's
values, every check of the synchronizers' first stages that
tests/switching/sync_first_stages.txt lists at 0, and the scan flops' scan data
checks at 0, since the run holds scan_en at 0 (tests/switching/
pce_scan_enable_checker.sv checks that). Every other violation turns into an
unknown, and a violation after the resets' first release is a miss. The timed
runs drive smp_* and pkt_* at the middle of the windows that the constraints
give them after the clocks' mean arrival at the registers that take them, read
from the timer's report of the corner (tests/switching/drive_points.py).
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths, make_command  # noqa: E402
from sdf_edit import EditError, check_listed, netlist_instances, read_instance_list  # noqa: E402
from drive_points import DEFAULT_FRACTION, DriveError, drive_points, plusargs, read_report  # noqa: E402

BUILD = ROOT / "build" / "switching"
MONITOR = "tests/switching/pce_switching_monitor.sv"
CHECKER = "tests/switching/pce_scan_enable_checker.sv"
SDF_EDIT = "tests/switching/sdf_edit.py"
SYNC_FIRST_STAGES = "tests/switching/sync_first_stages.txt"
GENERATOR = "tests/switching/run_switching.py"
REQUIRED_SWITCHES = 20
# The requirement's shortest phase, which is the 120 MHz grade's bar.
REQUIRED_PHASE = 4.17
PREC_SDC = "constraints/pce_prec.sdc"
CYCLE_LIMIT = 100_000
RUN_TIMEOUT_S = 1800
# The timed runs simulate at 100 fs, and the timing-check report counts in those steps.
CHECK_STEPS_PER_NS = 10000
SDF_TIMEOUT_S = 900
PREC_PERIOD = 12.207
GRADES = {
    "8.333": {"name": "120 MHz", "folder": "120", "test": "switching", "vectors": "tb/vectors",
              "design": "design.json", "record": "runs/switching.rst"},
    "6.944": {"name": "144 MHz", "folder": "144", "test": "switching_fast", "vectors": "tests/cases/fast",
              "design": "design_fast.json", "record": "runs/switching_fast.rst"},
}
# A timed run may shorten a phase against the same probe's phase before the first switch by this much.
STEADY_TOLERANCE = 0.010
SKIP_MARK = 0xFFFFFFFF
RESULT_TYPE = 1
# stimulus commands, as the testbench reads them
COMMAND_END = 0x00
COMMAND_FRAME = 0x01
COMMAND_PACKET = 0x02
COMMAND_MODE = 0x05
COMMAND_RESET = 0x08
COMMAND_TEST = 0x09
OTHER_COMMANDS = (0x03, 0x04, 0x06, 0x07)
RUNS = {
    "rtl": "RTL, no delays",
    "netlist": "final netlist, no delays",
    "slow": "final netlist, layout delays, slow corner (1.08 V, 125 C)",
    "fast": "final netlist, layout delays, fast corner (1.32 V, -40 C)",
}
SRAM_PREFIX = "RM_IHPSG13"
# Violations after the release that the record lists one by one.
LISTED_VIOLATIONS = 40


class RunError(Exception):
    """A run that cannot be started, finished or read."""


# grade

def grade_bar(period):
    """The grade's shortest phase: half of clk_wide's period, rounded to 10 ps."""
    return round(float(period) * 50.0) / 100.0


def wide_phases(period):
    """clk_wide's high and low phase as the testbench drives them, in whole picoseconds."""
    period_ps = round(float(period) * 1000.0)
    return period_ps // 2 / 1000.0, (period_ps - period_ps // 2) / 1000.0


# inputs

def kit_models():
    try:
        return kit_model_paths(CELL_MODELS + SRAM_MODELS)
    except KitModelError as error:
        raise RunError(str(error)) from error


def shown_path(path):
    """A path as the record may print it: as given if relative to the project, else the file name alone."""
    path = Path(path)
    if not path.is_absolute() and ".." not in path.parts:
        return str(path)
    for candidate, root in ((path, ROOT), (path.resolve(), ROOT.resolve())):
        if candidate.is_relative_to(root):
            return str(candidate.relative_to(root))
    return path.name


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def read_words(path):
    """The hexadecimal words of a vector file."""
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise RunError(f"{path}:{number}: not a hexadecimal word: {line}")
    return words


def read_expected(path):
    """The expected packets of the run, as lists of words."""
    words = read_words(path)
    packets = []
    index = 0
    while index < len(words):
        if words[index] == SKIP_MARK:
            raise RunError(f"{path}: a reset region, which the switching record does not cover")
        length = (words[index] >> 16) & 0xFF
        if length < 2 or index + length > len(words):
            raise RunError(f"{path}: word {index} is not the header of a whole packet")
        packets.append(words[index:index + length])
        index += length
    return packets


def read_stimulus(path):
    """Mode switches, resets and test mode entries of the run, walked as the testbench walks its commands."""
    words = read_words(path)
    counts = {"switches": 0, "resets": 0, "test": 0, "frames": 0}
    prec = False
    index = 0
    while True:
        if index >= len(words):
            raise RunError(f"{path}: no END command")
        command = words[index] >> 24
        argument = words[index] & 0xFFFFFF
        if command == COMMAND_END:
            return counts
        if command == COMMAND_FRAME:
            counts["frames"] += 1
            index += 6
        elif command == COMMAND_PACKET:
            index += 1 + argument
        elif command == COMMAND_MODE:
            if bool(argument & 1) != prec:
                counts["switches"] += 1
                prec = not prec
            index += 1
        elif command == COMMAND_RESET:
            counts["resets"] += 1
            index += 1
        elif command == COMMAND_TEST:
            counts["test"] += 1
            index += 1
        elif command in OTHER_COMMANDS:
            index += 1
        else:
            raise RunError(f"{path}: word {index} holds unknown command {words[index]:08x}")


def vector_misses(counts):
    """What keeps the vectors from being the requirement's run."""
    misses = []
    if counts["switches"] < REQUIRED_SWITCHES:
        misses.append(f"the vectors switch {counts['switches']} times, fewer than the requirement's {REQUIRED_SWITCHES}")
    if counts["resets"]:
        misses.append(f"the vectors hold {counts['resets']} RESET commands after the first release")
    if counts["test"]:
        misses.append(f"the vectors enter or leave test mode {counts['test']} times")
    return misses


def mode_of(header):
    return "PREC" if header >> 24 & 1 else "WIDE"


def stays_of(expected):
    """Index of the stay of each result packet: stay k runs from switch k to switch k + 1."""
    stays = {}
    stay = 0
    mode = "WIDE"
    for index, packet in enumerate(expected):
        if packet[0] >> 28 != RESULT_TYPE:
            continue
        if mode_of(packet[0]) != mode:
            stay += 1
            mode = mode_of(packet[0])
        stays[index] = stay
    return stays


# runs

def call(command, log, timeout):
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        exit_code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"timed out after {timeout} s\n"
        exit_code = -1
    log.write_text(output)
    return output, exit_code, time.time() - start


def write_file_list(run, folder, netlist, design):
    # The timed runs take the SRAMs' timed models, which hold the specify blocks that the SDF annotates.
    lines = [] if run in ("slow", "fast") else ["+define+FUNCTIONAL"]
    lines += [str(path) for path in kit_models()]
    if run == "rtl":
        lines += [f"+define+{name}" for name in design.get("defines") or []]
        lines += design["files"]
    else:
        lines += ["+define+GATE_LEVEL", str(netlist)]
    lines += [*design["bench"]["files"], MONITOR, CHECKER]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def write_sdf(corner, netlist, spef, sdc, folder, period):
    """The timer's SDF and WIDE arrival report of one corner, then the PREC arrival report in a session of its own."""
    sdf = folder / f"pce_{corner}.sdf"
    arrivals = {mode: folder / f"arrivals_{corner}_{mode}.txt" for mode in ("wide", "prec")}
    for path in (sdf, *arrivals.values()):
        path.unlink(missing_ok=True)
    unannotated = None
    for mode, mode_sdc, out in (("wide", sdc, sdf), ("prec", ROOT / PREC_SDC, "")):
        log = folder / f"sdf_{corner}_{mode}.log"
        command = make_command() + ["switching-sdf", f"SDF_NETLIST={netlist}", f"SDF_SPEF={spef}",
                                    f"SDF_CORNER={corner}", f"SDF_SDC={mode_sdc}", f"SDF_OUT={out}",
                                    f"SDF_ARRIVALS={arrivals[mode]}", f"SDF_PERIOD={period}"]
        output, exit_code, seconds = call(command, log, SDF_TIMEOUT_S)
        if exit_code != 0 or (out and not sdf.is_file()) or not arrivals[mode].is_file():
            raise RunError(f"the timer's {corner} {mode} session failed, see {shown_path(log)}")
        if out:
            unannotated = re.search(r"Found (\d+) unannotated drivers", output)
            if not unannotated:
                raise RunError(f"the timer's {corner} session shows no parasitics report")
        print(f"  timer {corner} {mode} session in {seconds:.0f} s", flush=True)
    return sdf, int(unannotated.group(1)), arrivals


def drives_of(corner, arrivals, fraction, period):
    """The drive points of a timed run from its corner's arrival reports."""
    try:
        wide = read_report(arrivals["wide"], corner, {"sample": "clk_wide", "link": "clk_fab"}, period)
        prec = read_report(arrivals["prec"], corner, {"sample": "clk_prec", "link": "clk_fab"}, period)
        points = drive_points(wide, prec, fraction, float(period))
    except DriveError as error:
        raise RunError(str(error)) from error
    return points, sorted(pin.rsplit("/", 1)[0] for pin in wide["sample"]["pins"])


def edit_sdf(corner, sdf, netlist, folder):
    """The edited SDF that the timed run annotates, and the edit's counts; the edit fails on anything it cannot map."""
    edited = folder / f"pce_{corner}_edited.sdf"
    summary = folder / f"sdf_edit_{corner}.json"
    edited.unlink(missing_ok=True)
    summary.unlink(missing_ok=True)
    command = [sys.executable, SDF_EDIT, "--sdf", str(sdf), "--out", str(edited), "--corner", corner,
               "--netlist", str(netlist), "--off-list", SYNC_FIRST_STAGES, "--scan-data-off", "--summary", str(summary)]
    output, exit_code, seconds = call(command, folder / f"sdf_edit_{corner}.log", SDF_TIMEOUT_S)
    if exit_code != 0 or not edited.is_file() or not summary.is_file():
        reason = next((line for line in output.splitlines() if "FAIL" in line), output.strip()[-300:])
        raise RunError(f"the SDF edit failed at the {corner} corner, see {shown_path(folder / f'sdf_edit_{corner}.log')}: {reason}")
    print(f"  SDF {corner} edited in {seconds:.0f} s", flush=True)
    return edited, json.loads(summary.read_text())


def sdf_facts(sdf):
    """Conditional timing checks by cell type, and the clock entry's cells that the SDF times."""
    conditional = {}
    entry_cells = set()
    cell_type = None
    instance = None
    with open(sdf) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE "):
                cell_type = stripped[len("(CELLTYPE "):-1].strip('"')
            elif stripped.startswith("(INSTANCE "):
                instance = stripped[len("(INSTANCE "):-1].replace("\\", "")
            elif stripped.startswith(("(SETUP (COND", "(HOLD (COND")):
                conditional[cell_type] = conditional.get(cell_type, 0) + 1
            elif stripped.startswith(("(IOPATH", "(SETUP", "(HOLD")) and instance and instance.startswith("u_clock_entry."):
                entry_cells.add(instance)
    return conditional, entry_cells


def simulate(run, arguments, folder, file_list, sdf, drive=""):
    plusargs = f"+test={arguments.test} +period_ns={arguments.period} +seed={arguments.seed} +vectors={arguments.vectors} {drive}".strip()
    log = folder / "run.log"
    if sdf is None:
        command = make_command() + ["sim", f"SIM_FILES={file_list}", "SIM_TOP=pce_tb", f"SIM_SEED={arguments.seed}",
                                    f"SIM_ARGS={plusargs}"]
    else:
        command = make_command() + ["switching-sim-timed", f"SWITCHING_FILES={file_list}", f"SWITCHING_SDF={sdf}",
                                    f"SWITCHING_TCHK={folder / 'checks.tsv'}", f"SWITCHING_SEED={arguments.seed}",
                                    f"SWITCHING_ARGS={plusargs}"]
        (folder / "checks.tsv").unlink(missing_ok=True)
    output, exit_code, seconds = call(command, log, RUN_TIMEOUT_S)
    return output, exit_code, seconds, log


# parsing

NUMBER = r"(-?[0-9.]+)"
PATTERNS = {
    "release": re.compile(rf"SWITCHING release time {NUMBER} cycle (\d+)$"),
    "switch": re.compile(rf"SWITCHING switch (\d+) to (WIDE|PREC) time {NUMBER} cycle (\d+) wide_phase {NUMBER} "
                         rf"prec_phase {NUMBER} wide_period {NUMBER} prec_period {NUMBER} packets (\d+)$"),
    "window": re.compile(rf"SWITCHING window (\d+) from {NUMBER} to {NUMBER} mux (\d+) {NUMBER} {NUMBER} {NUMBER} "
                         rf"tree (\d+) {NUMBER} {NUMBER} {NUMBER} tree_period {NUMBER}$"),
    "packet": re.compile(rf"SWITCHING packet (\d+) start {NUMBER} cycle (\d+) end {NUMBER} length (\d+) words((?: [0-9a-fx]{{8}})*)$"),
    "end": re.compile(rf"SWITCHING end time {NUMBER} cycles (\d+) since_release (\d+) switches (\d+) packets (\d+) "
                      rf"unknown_edges (\d+) partial_words (\d+)$"),
}


def parse(output):
    """The monitor's lines and the testbench's verdict; any monitor line that does not parse is a fault."""
    found = {"switch": [], "window": [], "packet": []}
    faults = []
    bench_lines = []
    for line in output.splitlines():
        line = line.rstrip()
        if line.startswith("SWITCHING "):
            for kind, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    if kind in ("release", "end"):
                        if kind in found:
                            faults.append(f"a second {kind} line: {line}")
                        found[kind] = match.groups()
                    else:
                        found[kind].append(match.groups())
                    break
            else:
                faults.append(f"monitor: {line}")
        elif line.strip():
            bench_lines.append(line)
    return found, faults, bench_lines


def bench_verdict(bench_lines, exit_code):
    own = [line for line in bench_lines if not line.startswith("- ")]
    errors = [line for line in own if line.startswith("ERROR") or "BENCH FAIL" in line or "%Error" in line]
    verdicts = [line.strip() for line in own if line.strip().startswith("BENCH ")]
    passed = exit_code == 0 and verdicts == ["BENCH PASS"] and not errors
    cycles = None
    for line in own:
        match = re.match(r"core cycles: (\d+)", line)
        if match:
            cycles = int(match.group(1))
    return passed, errors, cycles


def rounded(value):
    """A phase at 10 ps, as the clock check of the design compares it."""
    return round(value * 100.0) / 100.0


def annotation(bench_lines):
    line = next((line for line in bench_lines if line.startswith("[sdf]")), None)
    if line is None:
        raise RunError("the simulator printed no annotation summary")
    fields = {
        "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "iopath": r"IOPATH (\d+) \((\d+) applied\)",
        "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "parse_errors": r"parse errors (\d+)",
        "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not",
        "default_paths": r"(\d+) path rows at default",
        "infeasible": r"(\d+) infeasible",
    }
    facts = {}
    for name, pattern in fields.items():
        match = re.search(pattern, line)
        if not match:
            raise RunError(f"annotation summary without {name}: {line}")
        facts[name] = tuple(int(value) for value in match.groups())
    checks_line = next((line for line in bench_lines if line.startswith("[tchk]")), None)
    match = re.search(r"(\d+) violation\(s\) on (\d+) instance", checks_line or "")
    if not match:
        raise RunError("the simulator printed no timing-check summary")
    facts["violations"] = (int(match.group(1)), int(match.group(2)))
    facts["unknowns"] = "x-injection ON" in checks_line
    return facts


def first_release(bench_lines):
    """When the resets are first released, from the testbench's own lines, and the times of any later RESET."""
    release = None
    resets = []
    for line in bench_lines:
        match = re.match(rf"\[\s*{NUMBER} ns\] resets released", line)
        if match:
            if release is not None:
                raise RunError("the testbench printed its first release twice")
            release = float(match.group(1))
        match = re.match(rf"\[\s*{NUMBER} ns\] RESET core \d+ fabric \d+ for \d+ ns", line)
        if match:
            resets.append(float(match.group(1)))
    if release is None:
        raise RunError("the testbench printed no reset release")
    return release, resets


def scan_enable(bench_lines):
    """The scan-enable checker's closing line: source clock edges checked and violations."""
    for line in bench_lines:
        match = re.match(r"SCAN_ENABLE checked (\d+) source clock edges: (\d+) violations", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def violation_text(row):
    return (f"{row['instance']} ({row['cell']}) {row['check']} at {row['time']:.3f} ns, limit {row['limit']:.3f} ns, "
            f"short by {row['short_by']:.1f} ps")


def classify_violations(path, release, switched_off):
    """Timing-check violations: those after the release, one by one, and those before it by kind."""
    if not path.is_file():
        raise RunError(f"the simulator wrote no timing-check report {path}")
    before = {}
    after = []
    rows = path.read_text().splitlines()
    if not rows or not rows[0].startswith("t\tinstance"):
        raise RunError(f"{path} does not start with the report's header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 8:
            raise RunError(f"{path}: unparsed row {row}")
        when = int(fields[0]) / CHECK_STEPS_PER_NS
        instance = fields[1].removeprefix("pce_tb.dut.")
        check = fields[3]
        if instance in switched_off:
            # A check at 0 cannot be violated: a row here means that the edit did not reach the simulator.
            raise RunError(f"{path}: a violation on {instance}, whose checks the SDF edit set to 0")
        if when > release:
            after.append({"time": when, "instance": instance, "cell": fields[2], "check": check,
                          "limit": int(fields[6]) / CHECK_STEPS_PER_NS,
                          "short_by": int(fields[7]) * 1000.0 / CHECK_STEPS_PER_NS})
        else:
            kind = f"{'SRAM' if fields[2].startswith(SRAM_PREFIX) else 'cell'} {check}"
            before[kind] = before.get(kind, 0) + 1
    return before, after


# judging

def judge(run, found, expected, stays, arguments):
    """The figures of one run and the list of its misses."""
    misses = []
    switch_count = arguments.switches
    if "release" not in found:
        raise RunError("the monitor saw no reset release")
    if "end" not in found:
        raise RunError("the monitor printed no end line; the run did not finish")
    release_time = float(found["release"][0])
    end = found["end"]
    total_cycles = int(end[1])
    if int(end[3]) != switch_count:
        misses.append(f"{end[3]} switches, expected {switch_count}")
    if int(end[5]) != 0:
        misses.append(f"{end[5]} edges of a probe were unknown")
    if int(end[6]) != 0:
        misses.append(f"a packet of {end[6]} words was still open at the end")
    if total_cycles > CYCLE_LIMIT:
        misses.append(f"{total_cycles} core cycles, more than {CYCLE_LIMIT}")

    switches = []
    for number, (index, mode, when, cycle, wide_phase, prec_phase, wide_period, prec_period, packets) in enumerate(found["switch"], 1):
        if int(index) != number:
            raise RunError(f"switch lines out of order at {index}")
        switches.append({
            "index": number, "to": mode, "time": float(when), "cycle": int(cycle),
            "wide_phase": float(wide_phase), "prec_phase": float(prec_phase), "link_before": int(packets),
        })
    if len(switches) != switch_count:
        raise RunError(f"{len(switches)} switch lines, expected {switch_count}")
    for switch in switches:
        wanted = "PREC" if switch["index"] % 2 else "WIDE"
        if switch["to"] != wanted:
            misses.append(f"switch {switch['index']} goes to {switch['to']}, expected {wanted}")

    windows = []
    for values in found["window"]:
        index = int(values[0])
        windows.append({
            "index": index, "start": float(values[1]), "end": float(values[2]),
            "mux": (int(values[3]), float(values[4]), float(values[5]), float(values[6])),
            "tree": (int(values[7]), float(values[8]), float(values[9]), float(values[10])),
            "period": float(values[11]),
        })
    if [window["index"] for window in windows] != list(range(switch_count + 1)):
        raise RunError(f"windows {[window['index'] for window in windows]}, expected 0 to {switch_count}")

    # phases; a miss names every window it occurs in
    phase_misses = {}
    timed = run in ("slow", "fast")
    period = {"WIDE": float(arguments.period), "PREC": PREC_PERIOD}
    steady = {probe: (windows[0][probe][1], windows[0][probe][2]) for probe in ("mux", "tree")}
    for window in windows:
        mode = "WIDE" if window["index"] % 2 == 0 else "PREC"
        for probe in ("mux", "tree"):
            count, high, low, _ = window[probe]
            if count == 0:
                misses.append(f"window {window['index']}: no phase at the {probe} probe")
                continue
            for kind, value, reference in (("high", high, steady[probe][0]), ("low", low, steady[probe][1])):
                if timed and arguments.timed_limit == "steady":
                    if value < reference - STEADY_TOLERANCE:
                        text = f"{probe} {kind} phase {value:.3f} ns, shorter than {reference:.3f} ns before the first switch"
                        phase_misses.setdefault(text, []).append(window["index"])
                elif rounded(value) < arguments.min_phase:
                    text = f"{probe} {kind} phase {value:.3f} ns under {arguments.min_phase:.2f} ns"
                    phase_misses.setdefault(text, []).append(window["index"])
        if rounded(window["period"]) != rounded(period[mode]):
            misses.append(f"window {window['index']}: core clock period {window['period']:.3f} ns, expected {period[mode]:.3f} ns of {mode}")
    for text, indices in phase_misses.items():
        misses.append(f"{text} in {'every window' if len(indices) == len(windows) else 'windows ' + ', '.join(map(str, indices))}")

    # packets
    packets = []
    for index, start, cycle, end_time, length, words in found["packet"]:
        packets.append({
            "index": int(index), "start": float(start), "cycle": int(cycle), "end": float(end_time),
            "words": [int(word, 16) if "x" not in word else None for word in words.split()],
            "length": int(length),
        })
    matched = 0
    for number, packet in enumerate(packets):
        if number >= len(expected):
            misses.append(f"packet {number + 1} arrived after every expected packet")
            continue
        if packet["words"] != expected[number] or packet["length"] != len(expected[number]):
            misses.append(f"packet {number + 1} differs from expected packet {number + 1} "
                          f"(header {packet['words'][0] if packet['words'] else 0:08x}, expected {expected[number][0]:08x})")
        else:
            matched += 1
    lost = len(expected) - matched
    if len(packets) < len(expected):
        misses.append(f"{len(expected) - len(packets)} expected packets never arrived")

    # sequence numbers and the lost count in word 2
    results = [packet for packet in packets if packet["words"] and packet["words"][0] >> 28 == RESULT_TYPE]
    for previous, packet in zip(results, results[1:]):
        if packet["words"][0] & 0xFFFF != (previous["words"][0] + 1) & 0xFFFF:
            misses.append(f"sequence {packet['words'][0] & 0xFFFF} follows {previous['words'][0] & 0xFFFF}")
    for packet in results:
        if len(packet["words"]) > 2 and packet["words"][2] >> 21:
            misses.append(f"packet {packet['index']} reports {packet['words'][2] >> 21} lost packets")

    # per switch: the stay it ends, and the first report after it
    stay_count = max(stays.values()) + 1 if stays else 0
    if stay_count != switch_count + 1:
        raise RunError(f"the expected packets fall into {stay_count} stays, expected {switch_count + 1}")
    for switch in switches:
        k = switch["index"]
        next_time = switches[k]["time"] if k < switch_count else float("inf")
        switch["link_window"] = sum(1 for packet in packets if switch["time"] <= packet["end"] < next_time)
        ended = [index for index, stay in stays.items() if stay == k - 1]
        switch["stay_expected"] = len(ended)
        switch["stay_seen"] = sum(1 for index in ended if index < len(packets) and packets[index]["words"] == expected[index])
        first_index = min(index for index, stay in stays.items() if stay == k)
        first = expected[first_index]
        switch["first"] = {
            "sequence": first[0] & 0xFFFF, "length": first[1] & 0x1FFFFF,
            "discontinuity": bool(first[0] >> 25 & 1), "mode": mode_of(first[0]),
        }
        seen = packets[first_index] if first_index < len(packets) else None
        if seen is None or seen["words"] != first:
            misses.append(f"switch {k}: the first report after it is not expected packet {first_index + 1} "
                          f"(sequence {first[0] & 0xFFFF})")
            switch["first"]["arrival"] = None
        else:
            switch["first"]["arrival"] = seen["start"]
            switch["first"]["cycles_after"] = seen["cycle"] - switch["cycle"]
            if seen["start"] < switch["time"]:
                misses.append(f"switch {k}: its first report started before the switch")
        if not switch["first"]["discontinuity"] or switch["first"]["mode"] != switch["to"]:
            misses.append(f"switch {k}: the first report after it is not a first full period of {switch['to']}")

    return {
        "release": release_time, "release_cycle": int(found["release"][1]), "end_time": float(end[0]),
        "cycles": total_cycles, "cycles_since_release": int(end[2]),
        "switches": switches, "windows": windows, "steady": steady,
        "expected": len(expected), "seen": len(packets), "matched": matched, "lost": lost,
    }, misses


# record

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def phase_pair(values):
    return f"{values[1]:.3f} / {values[2]:.3f}"


def run_section(name, result):
    figures = result["figures"]
    lines = [RUNS[name], "-" * len(RUNS[name]), ""]
    lines += [f"Verdict: **{'PASS' if not result['misses'] else 'FAIL'}**. The testbench said "
              f"``{'BENCH PASS' if result['bench_passed'] else 'no BENCH PASS'}``; the simulator ran "
              f"{result['seconds']:.0f} s.", ""]
    if result.get("annotation"):
        lines += timing_section(result)
    if result["misses"]:
        lines += ["Misses:", ""]
        lines += [f"- {miss}" for miss in result["misses"][:40]]
        if len(result["misses"]) > 40:
            lines.append(f"- and {len(result['misses']) - 40} more")
        lines.append("")
    if not figures:
        return lines

    windows = figures["windows"]
    lines += [
        f"Resets released at {figures['release']:.3f} ns. Before the first switch (window 0, WIDE) the shortest "
        f"high / low phase is {phase_pair(windows[0]['mux'])} ns at the mux output and "
        f"{phase_pair(windows[0]['tree'])} ns at the tree root.",
        "",
    ]
    rows = []
    for switch in figures["switches"]:
        window = windows[switch["index"]]
        incoming, outgoing = ("prec_phase", "wide_phase") if switch["to"] == "PREC" else ("wide_phase", "prec_phase")
        rows.append([
            switch["index"], switch["to"], f"{switch['time']:.3f}", switch["cycle"],
            f"{switch[incoming]:.3f}", f"{switch[outgoing]:.3f}",
            phase_pair(window["mux"]), phase_pair(window["tree"]), f"{window['tree'][3]:.3f}", f"{window['period']:.3f}",
        ])
    lines += table(["switch", "to", "time (ns)", "core cycle", "incoming clock phase", "outgoing clock phase",
                    "mux output, shortest high / low (ns)", "tree root, shortest high / low (ns)",
                    "longest low at the tree root (ns)", "core period after (ns)"], rows)
    rows = []
    for switch in figures["switches"]:
        first = switch["first"]
        flags = ("discontinuity, " if first["discontinuity"] else "") + first["mode"]
        arrival = "not seen" if first["arrival"] is None else f"{first['arrival']:.3f} ns, {first['cycles_after']} cycles after"
        rows.append([
            switch["index"], switch["link_before"], switch["link_window"],
            f"{switch['stay_seen']} of {switch['stay_expected']}", switch["stay_expected"] - switch["stay_seen"],
            first["sequence"], first["length"], flags, arrival,
        ])
    lines += table(["switch", "packets on the link before it", "packets on the link until the next switch",
                    "packets of the stay it ends, seen of expected", "lost",
                    "first report after it: sequence", "period length (samples)", "flags", "its first word on the link"], rows)
    return lines


def timing_section(result):
    """The timed run's SDF, its edit and its timing checks."""
    facts = result["annotation"]
    edit = result["edit"]
    # one BIST clock port on a single-port SRAM, two on a dual-port one
    bist_paths = sum(counts["instances"] * (2 if "_2P_" in cell else 1) for cell, counts in edit["sram"].items())
    lines = [
        f"SDF: {facts['cells'][0]} of {facts['cells'][1]} cells matched, {facts['iopath'][1]} of "
        f"{facts['iopath'][0]} IOPATH delays and {facts['interconnect'][1]} of {facts['interconnect'][0]} "
        f"interconnect delays applied ({facts['interconnect'][2]} unresolved), {facts['checks'][1]} of "
        f"{facts['checks'][0]} timing checks applied; {facts['coverage'][0]} of {facts['coverage'][1]} instances "
        f"fully annotated ({facts['default_paths'][0]} delay paths of the models keep their own values"
        + (": the SRAMs' BIST clock to output, which the Liberty does not time)" if facts["default_paths"][0] == bist_paths
           else ")") + f". The timer left {result['unannotated']} drivers without parasitics. The clock entry's "
        f"cells in the SDF: {', '.join(sorted(result['entry_cells']))}.",
        "",
        f"SDF edit (``{SDF_EDIT}``). The timer writes each SRAM check with the Liberty's sdf_cond on both pins; the "
        "kit's SRAM models state it with the condition on the clock alone, so as written none would apply and the "
        "models would keep their own limit of 1.000 ns. The edit rewrites every SRAM check entry to its model "
        "check's edges and condition, read from the model's specify block in the kit, and keeps the timer's "
        f"value, after checking it against the range of the kit's Liberty table ({edit['sram_corner']}) of the "
        "group with the same pin, related pin, kind and sdf_cond, and the model's condition against the "
        "Liberty's when. It stops on any entry that it cannot map and on any model check left without a value.",
        "",
    ]
    rows = []
    for cell, counts in edit["sram"].items():
        notes = "; ".join(f"{count} with {note}" for note, count in sorted(counts["notes"].items())) or "none"
        rows.append([cell, counts["instances"], counts["model checks"], counts["entries mapped"],
                     counts["entries rewritten"], notes])
    lines += table(["SRAM", "instances", "checks in the model", "check entries mapped", "entries rewritten",
                    "notes"], rows)
    scan = result.get("scan_enable") or (0, 0)
    lines += [
        f"The edit also sets to 0 every limit of the {edit['off_instances']} instances that ``{SYNC_FIRST_STAGES}`` "
        f"lists, the first stages of the synchronizers of the specification's Crossings ({edit['off_entries']} "
        "entries; the simulator has no option that switches off the checks of one instance, and no event violates a "
        f"limit of 0), and the setup and hold limits of the scan data pin SCD of the scan flops "
        f"({sum(edit['scan_data_entries'].values())} entries). The kit's scan flops check SCD whatever SCE is, and "
        "where a chain passes from the fabric tree into the core tree through a lockup latch, SCD follows a fabric "
        "register and moves at any time against the core clock. The flop takes D while SCE is 0, and SCE is scan_en "
        "at every scan flop; the scan-enable checker (``tests/switching/pce_scan_enable_checker.sv``) saw scan_en "
        f"at 0 while test_mode was 0 at each of {scan[0]} source clock edges and at every change ({scan[1]} "
        "violations).",
        "",
        f"Timing checks: {facts['violations'][0]} violations on {facts['violations'][1]} instances, each turned into "
        "an unknown (the simulator's notifiers act). The resets' first release was at "
        f"{result['release']:.3f} ns; a violation after it is a miss. After it: {len(result['late_violations'])}.",
        "",
    ]
    lines += drive_section(result["drives"])
    if facts["infeasible"][0]:
        lines += [
            f"The simulator found the negative limits of {facts['infeasible'][0]} instances infeasible (IEEE 1800 "
            "31.9): a pin's rising and falling checks share one delayed net in the SRAM models and ask for shifts "
            "that exclude each other. It then checks those instances without the shift, which is stricter than the "
            "Liberty: a negative setup counts as 0 and each hold runs from the clock edge.",
            "",
        ]
    late = result["late_violations"]
    if late:
        rows = [[f"{row['time']:.3f}", row["instance"], row["cell"], row["check"], f"{row['limit']:.3f}",
                 f"{row['short_by']:.1f}"]
                for row in late[:LISTED_VIOLATIONS]]
        lines += table(["time (ns)", "instance", "cell", "check", "limit (ns)", "short by (ps)"], rows)
        if len(late) > LISTED_VIOLATIONS:
            lines += [f"and {len(late) - LISTED_VIOLATIONS} more, in ``checks.tsv`` of the run.", ""]
    if result["violations"]:
        lines += ["Before the release, while the resets hold and the cells start from unknown values (not judged):", ""]
        lines += table(["kind", "violations"], [[kind, count] for kind, count in sorted(result["violations"].items())])
    return lines


def drive_section(points):
    """The drive points of a timed run against the arrivals that set them."""
    lines = [
        "Drive. The timer's session of this corner reports the clock arrival at each flop that the sample or the "
        "link inputs reach, once with each mode's constraints. The testbench moves smp_* and pkt_* at the middle "
        "of the window that the constraints allow after the mean of those arrivals (65% of the core period for "
        "smp_*, 4.0 ns for pkt_*), so that the drive keeps as much margin to the setup end as to the hold end. "
        "Each arrival is the mean of early and late, as the constraints' budgets take it.",
        "",
    ]
    rows = [[f"+{point['plusarg']}", point["clock"], point["flops"], f"{point['early']:.3f} / {point['late']:.3f}",
             f"{point['spread'][0]:.3f} to {point['spread'][1]:.3f}", f"{point['arrival']:.3f}",
             f"{point['window'][0]:.3f} to {point['window'][1]:.3f}", f"{point['drive']:.3f}"] for point in points]
    return lines + table(["plusarg", "clock", "flops", "mean early / late arrival (ns)", "flops' arrivals (ns)",
                          "mean arrival (ns)", "allowed window (ns)", "drive point (ns)"], rows)


def drive_cross(results):
    """Whether each corner's drive points also lie inside the other corner's windows; reported, not judged."""
    drives = {name: {point["plusarg"]: point for point in results[name]["drives"]}
              for name in ("slow", "fast") if results.get(name, {}).get("drives")}
    if len(drives) < 2:
        return []
    outside = [f"{name}'s +{plusarg}={point['drive']:.3f}, against {other}'s {window[0]:.3f} to {window[1]:.3f} ns"
               for name, other in (("slow", "fast"), ("fast", "slow"))
               for plusarg, point in drives[name].items()
               for window in [drives[other][plusarg]["window"]]
               if not window[0] <= point["drive"] <= window[1]]
    text = ("Each corner's drive points lie inside the other corner's windows as well, so either corner's drive "
            "would meet the other's constraints." if not outside else
            "These drive points lie outside the other corner's window: " + "; ".join(outside) + ".")
    return [text + " This is reported and not judged.", ""]


def open_points(results, arguments):
    """Weaknesses of the runs, stated from their figures."""
    points = [
        "- The outgoing clock's phase is the same at every switch of a direction, because the testbench moves "
        "mode_prec at its sample drive point after an edge of the running clock (1 ns in the runs without delays). "
        "Only the incoming clock's phase varies.",
    ]
    for name in ("slow", "fast"):
        figures = results.get(name, {}).get("figures")
        if not figures:
            continue
        window = figures["windows"][0]
        shortest = min(min(other[probe][1], other[probe][2]) for other in figures["windows"] for probe in ("mux", "tree"))
        points.append(
            f"- {RUNS[name]}: before the first switch the mux output is {window['mux'][1]:.3f} ns high and "
            f"{window['mux'][2]:.3f} ns low at its shortest, the tree root {window['tree'][1]:.3f} / "
            f"{window['tree'][2]:.3f} ns, from a clk_wide of {arguments.wide_high:.3f} / {arguments.wide_low:.3f} ns at "
            "the pin; any difference is the "
            "clock entry's stages rising and falling at different speeds (runs/duty_*.rst). The shortest "
            f"phase of the run, {shortest:.3f} ns, is "
            + ("not shorter than" if shortest >= min(window["mux"][2], window["tree"][2]) - STEADY_TOLERANCE else "shorter than")
            + " that phase before the first switch, so the switches cut no phase short"
            + (f"; against the limit of {arguments.min_phase:.2f} ns it is a miss."
               if rounded(shortest) < arguments.min_phase else "."))
    if any(name in results for name in ("slow", "fast")):
        points.append(
            "- The kit's SRAM models declare a notifier that drives nothing, so an SRAM's timing-check violation is "
            "reported and judged but does not make its data unknown.")
        points.append(
            "- The timed runs set the scan data pins' checks to 0, which holds only while scan_en is 0; a timed run "
            "in SHIFT or CAPTURE would need them back.")
        points.append(
            "- The runs without delays keep the testbench's drive, 1 ns after each clock edge at the pins, which in "
            "a timed run would fall before the core tree's edges arrive. The timed runs move smp_* and pkt_* at the "
            "drive points under Drive. Test mode keeps the 1 ns drive, and no timed run covers it.")
    return points


def write_record(path, arguments, results, inputs, expected_count):
    failed = [name for name, result in results.items() if result["misses"]]
    grade = GRADES[arguments.period]
    command = f"make switching-record SWITCHING_NETLIST=NETLIST SWITCHING_SPEF=SPEF CHECK_PERIOD={arguments.period}"
    title = f"Switching run of the {grade['name']} grade, per switch"
    bar = grade_bar(arguments.period)
    if bar == REQUIRED_PHASE:
        grade_text = (f"This record is the {grade['name']} grade's, with clk_wide at {arguments.period} ns, and judges "
                      f"at the requirement's {REQUIRED_PHASE:.2f} ns, half of that period rounded to 10 ps.")
    else:
        grade_text = (f"This record is the {grade['name']} grade's, with clk_wide at {arguments.period} ns. Its bar is "
                      f"the grade's own shortest phase, half of that period rounded to 10 ps ({bar:.2f} ns), and "
                      f"not the requirement's figure: every phase of clk_wide at this grade is shorter than "
                      f"{REQUIRED_PHASE:.2f} ns, and the requirement's {REQUIRED_PHASE:.2f} ns is the 120 MHz grade's "
                      "bar, which that grade's record (``runs/switching.rst``) judges on the same layout.")
    lines = [
        title,
        "=" * len(title),
        "",
        f"Generated by ``{GENERATOR}`` from the runs it names below; do not edit. "
        f"Written with ``{command}``, which runs ``python3 {GENERATOR} --netlist NETLIST --spef SPEF "
        f"--period {arguments.period}``"
        + (f" with ``{' '.join(arguments.extra_shown)}``" if arguments.extra_shown else "") + ".",
        "",
        "The requirement: a run that switches between WIDE and PREC 20 times under load with a 200 kHz "
        f"fundamental, at varied phases, within 100,000 cycles, shows no muxed-clock pulse under {REQUIRED_PHASE:.2f} ns, "
        "and results resume at the first full period with no packet lost.",
        "",
        grade_text,
        "",
        f"The run is the testbench's run ``{arguments.test}`` with its vectors from the model ({arguments.switches} switches "
        f"and {expected_count} expected packets, counted in the vectors; the stays alternate "
        "WIDE and PREC, each with at least one reported period of a 200 kHz power signal), seed "
        f"{arguments.seed}. A monitor bound into the testbench prints each switch, the clock phases of each "
        "window and every packet on the result link; the testbench compares the packets itself as well. Window "
        "k runs from switch k to switch k + 1 (window 0 from the reset release). The mux output is the source "
        "merge, the NAND2 that joins the two gated source clocks (``u_clock_entry.source_clk`` in the RTL, the "
        "output pin Y of cell ``u_clock_entry.u_source_merge.u_cell`` in a netlist); the tree root is the core "
        "merge, the last NAND2 of the test select, in front of the core tree's root buffer (``clk_core`` in the "
        "RTL, pin Y of ``u_clock_entry.u_core_merge.u_cell`` in a netlist).",
        "",
        "Inputs:",
        "",
    ]
    lines += [f"- {name}: {value}" for name, value in inputs]
    lines += [
        "",
        "Summary",
        "-------",
        "",
    ]
    if arguments.vector_misses:
        lines += ["The vectors are not the requirement's run: " + "; ".join(arguments.vector_misses) + ".", ""]
    rows = []
    for name, result in results.items():
        figures = result["figures"]
        if not figures:
            rows.append([RUNS[name], "FAIL", "", "", "", len(result["misses"]), ""])
            continue
        shortest = min(min(window[probe][1], window[probe][2]) for window in figures["windows"] for probe in ("mux", "tree"))
        first_switch = figures["switches"][0]["cycle"]
        last_switch = figures["switches"][-1]["cycle"]
        rows.append([
            RUNS[name], "PASS" if not result["misses"] else "FAIL",
            f"{figures['cycles']} ({last_switch - first_switch} from the first switch to the last)",
            f"{shortest:.3f} ns ({rounded(shortest):.2f} at 10 ps)",
            f"{figures['expected']} / {figures['seen']} / {figures['lost']}",
            len(result["misses"]),
            "none checked (no delays)" if name in ("rtl", "netlist") else "" if result.get("late_violations") is None else
            f"{len(result['late_violations'])} ({sum(result['violations'].values())} before it)",
        ])
    lines += table(["run", "verdict", "core cycles of the run (limit 100,000)", "shortest phase, both probes",
                    "packets expected / seen / lost", "misses",
                    "timing-check violations after the resets' first release (before it, not judged)"], rows)
    incoming = [switch["prec_phase"] if switch["to"] == "PREC" else switch["wide_phase"]
                for result in results.values() if result["figures"] for switch in result["figures"]["switches"]]
    if incoming:
        tenths = sorted({min(int(phase * 10), 9) for phase in incoming})
        lines += [
            f"Incoming clock phases at the switches, over all runs, span {min(incoming):.3f} to {max(incoming):.3f} "
            f"of its period and fall in {len(tenths)} of the ten tenths of the period. The outgoing clock's phase "
            "is the same at every switch of a direction, because the testbench applies each command at a fixed "
            "drive point after an edge of the running clock. This spread is reported and not judged.",
            "",
        ]
    lines += drive_cross(results)
    lines += [
        f"How the runs are judged. The vectors must switch at least {REQUIRED_SWITCHES} times and hold no reset "
        "after the first release and no test mode. A run passes when the testbench says BENCH PASS and prints no "
        f"reset after the first release, the monitor saw {arguments.switches} switches (as many as the vectors "
        "hold) alternating from WIDE, no probe was unknown, the core cycles of the whole run are at most 100,000, every "
        f"expected packet ({expected_count} in the vectors) arrived word for word in order, the sequence numbers "
        "follow on and no packet reports a loss, and the first packet after each switch is the model's first "
        "reported period of the new stay, with the discontinuity flag and the new mode. The phases of each "
        "window are compared at 10 ps, as the design's clock check does, because the testbench's clk_wide is "
        f"{arguments.wide_high:.3f} ns high and {arguments.wide_low:.3f} ns low; the limit is {arguments.min_phase:.2f} ns"
        + (", and for the timed runs each window's shortest phase may not fall more than 10 ps under the same "
           "probe's shortest phase before the first switch (see Open points)." if arguments.timed_limit == "steady"
           else ", for the timed runs too.") + " The core period after each switch must be the new mode's. "
        "The scan-enable checker must see scan_en at 0 whenever test_mode is 0. A timed run must also annotate "
        "every delay and timing check of its edited SDF, with the simulator turning each timing-check violation "
        "into an unknown, and must show no timing-check violation after the resets' first release. The timed runs "
        "simulate at a precision of 100 fs, since the SDF gives each delay to 0.1 ps. At the testbench's own 1 ps "
        "each of the clock entry's stage delays would be rounded to a whole picosecond, which moves the entry's "
        "phases by up to 2 ps, more than the entry's stages leave between them.",
        "",
    ]
    for name, result in results.items():
        lines += run_section(name, result)
    lines += ["Open points", "-----------", ""] + open_points(results, arguments) + [""]
    if failed:
        lines += [f"Runs that missed: {', '.join(RUNS[name] for name in failed)}.", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# main

def prepare_timed(run, netlist, spef, arguments, folder, result):
    """SDF, its edit and the drive points of a timed run."""
    folder.mkdir(parents=True, exist_ok=True)
    timer_sdf, result["unannotated"], arrivals = write_sdf(run, netlist, spef, ROOT / arguments.sdc, folder,
                                                           arguments.period)
    sdf, result["edit"] = edit_sdf(run, timer_sdf, netlist, folder)
    result["conditional"], result["entry_cells"] = sdf_facts(sdf)
    if result["conditional"]:
        raise RunError(f"the edited SDF still puts conditions on data pins: {result['conditional']}")
    if len(result["entry_cells"]) < 5:
        raise RunError(f"the SDF times only {sorted(result['entry_cells'])} of the clock entry")
    result["drives"], result["capture_flops"] = drives_of(run, arrivals, arguments.drive_fraction, arguments.period)
    return sdf


def run_bench(run, arguments, folder, file_list, sdf, drive, result):
    """One simulation and the checks that every run shares; returns the monitor's lines."""
    output, exit_code, result["seconds"], log = simulate(run, arguments, folder, file_list, sdf, drive)
    found, faults, bench_lines = parse(output)
    result["misses"] += faults
    result["bench_passed"], errors, _ = bench_verdict(bench_lines, exit_code)
    if not result["bench_passed"]:
        result["misses"].append(f"the testbench did not pass (exit code {exit_code}), see {shown_path(log)}")
        result["misses"] += errors[:5]
    result["scan_enable"] = scan_enable(bench_lines)
    if result["scan_enable"] is None:
        result["misses"].append("the scan-enable checker printed no closing line")
    elif result["scan_enable"][1]:
        result["misses"].append(f"scan_en was not 0 in a functional mode {result['scan_enable'][1]} times")
    result["release"], resets = first_release(bench_lines)
    if resets and not arguments.drive_check:
        result["misses"].append(f"the testbench reset the block at {', '.join(f'{time:.3f}' for time in resets)} ns, "
                                "after the first release")
    if sdf is None:
        return found

    # annotation and timing checks
    result["annotation"] = annotation(bench_lines)
    facts = result["annotation"]
    if facts["parse_errors"][0] or facts["cells"][0] != facts["cells"][1] or facts["cells"][2] or facts["cells"][3]:
        result["misses"].append("the SDF did not annotate every cell")
    if facts["iopath"][0] != facts["iopath"][1] or facts["interconnect"][2]:
        result["misses"].append("the SDF left delays unapplied")
    if facts["checks"][0] != facts["checks"][1]:
        result["misses"].append(f"{facts['checks'][0] - facts['checks'][1]} of the SDF's {facts['checks'][0]} "
                                "timing checks were not applied")
    if not facts["unknowns"]:
        result["misses"].append("the simulator did not turn timing-check violations into unknowns")
    switched_off = set(read_instance_list(ROOT / SYNC_FIRST_STAGES))
    result["violations"], result["late_violations"] = classify_violations(
        folder / "checks.tsv", result["release"], switched_off)
    late = result["late_violations"]
    if late:
        result["misses"].append(f"{len(late)} timing-check violations after the resets' first release at "
                                f"{result['release']:.3f} ns, on {len({row['instance'] for row in late})} instances")
        result["misses"] += [f"timing check: {violation_text(row)}" for row in late[:10]]
    return found


def drive_check(arguments, netlist, spef, design, build):
    """One run at the slow corner with the drive points and again with the 1 ns drive, counting capture flop violations."""
    results = {}
    points = capture = sdf = None
    for drive in ("timed", "pin"):
        folder = build / f"{arguments.test}_{drive}"
        folder.mkdir(parents=True, exist_ok=True)
        result = {"misses": [], "seconds": 0.0, "bench_passed": False}
        results[drive] = result
        try:
            if sdf is None:
                sdf = prepare_timed("slow", netlist, spef, arguments, build / f"{arguments.test}_timer", result)
                points, capture = result["drives"], set(result["capture_flops"])
            file_list = write_file_list("slow", folder, netlist, design)
            print(f"run {arguments.test}, slow corner, {drive} drive ...", flush=True)
            run_bench("slow", arguments, folder, file_list, sdf, plusargs(points) if drive == "timed" else "", result)
            result["capture"] = [row for row in result["late_violations"] if row["instance"] in capture]
        except RunError as error:
            result["misses"].append(str(error))
        print(f"  {'PASS' if not result['misses'] else 'FAIL'} in {result['seconds']:.0f} s", flush=True)
        for miss in result["misses"][:8]:
            print("  " + miss)
        if points is None:
            break

    # summary
    lines = [f"Drive check of run {arguments.test}, slow corner, {GRADES[arguments.period]['name']} grade "
             f"(clk_wide {arguments.period} ns)", ""]
    if points:
        lines += [f"{point['plusarg']}: mean arrival {point['arrival']:.3f} ns of {point['clock']} at {point['flops']} flops, "
                  f"window {point['window'][0]:.3f} to {point['window'][1]:.3f} ns, drive {point['drive']:.3f} ns"
                  for point in points] + [""]
    for drive, result in results.items():
        late = result.get("late_violations")
        counted = "not counted" if late is None else (
            f"{len(late)} violations after the first release, {len(result['capture'])} of them at the "
            f"{len(capture)} capture flops")
        if result.get("capture"):
            shortfalls = [row["short_by"] for row in result["capture"]]
            counted += f" (short by {min(shortfalls):.1f} to {max(shortfalls):.1f} ps)"
        if late is None:
            lines.append(f"{drive} drive: not run or not read: {'; '.join(result['misses'][:2])}")
            continue
        lines.append(f"{drive} drive: testbench {'passed' if result['bench_passed'] else 'failed'}, {counted}, "
                     f"{result['seconds']:.0f} s")
        others = [row for row in late or [] if row not in result["capture"]]
        lines += [f"  elsewhere: {violation_text(row)}" for row in others[:LISTED_VIOLATIONS]]
    summary = build / f"{arguments.test}_drive_check.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    timed = results["timed"]
    passed = not timed["misses"] and "pin" in results and "late_violations" in results["pin"]
    print(f"drive check {'PASS' if passed else 'FAIL'}: {shown_path(summary)}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Run a grade's switching run on the RTL and the final netlist and write its per-switch record.")
    parser.add_argument("--netlist", help="final netlist of pce")
    parser.add_argument("--spef", help="extraction of the final layout, for the SDF")
    parser.add_argument("--period", choices=sorted(GRADES), default="8.333",
                        help="clk_wide's period of the grade, which picks the run, its vectors, design, bar and record")
    parser.add_argument("--sdc", default="constraints/pce_wide.sdc", help="the mode's SDC that the timer reads for the SDF")
    parser.add_argument("--runs", default="rtl,netlist,slow,fast", help="runs to make, of rtl, netlist, slow and fast")
    parser.add_argument("--seed", type=int, default=1, help="testbench and simulator seed")
    parser.add_argument("--min-phase", type=float, help="shortest phase allowed, in ns; by default the grade's")
    parser.add_argument("--timed-limit", choices=("absolute", "steady"), default="absolute",
                        help="judge the timed runs' phases by --min-phase, or against the phases before the first switch")
    parser.add_argument("--vectors", help="folder of the run's vectors; by default the grade's, or tb/vectors for "
                                          "the drive check")
    parser.add_argument("--record", help="record to write; by default the grade's")
    parser.add_argument("--build", help="folder for runs and logs; by default the grade's under build/switching")
    parser.add_argument("--design", help="design description whose RTL and bench the runs take, such as a change's; "
                                         "by default the grade's")
    parser.add_argument("--drive-fraction", type=float, default=DEFAULT_FRACTION,
                        help="share of each input window after the clock's arrival at which the timed runs drive")
    parser.add_argument("--drive-check", metavar="TEST",
                        help="instead of the record, run TEST at the slow corner with the drive points and with the "
                             "1 ns drive, and count the capture flops' timing-check violations")
    arguments = parser.parse_args()

    # the grade's defaults
    grade = GRADES[arguments.period]
    defaults = {
        "min_phase": grade_bar(arguments.period),
        "vectors": "tb/vectors" if arguments.drive_check else grade["vectors"],
        "record": grade["record"],
        "build": str(BUILD / grade["folder"]),
        "design": grade["design"],
    }
    arguments.extra_shown = [f"--{name.replace('_', '-')} {getattr(arguments, name)}"
                             for name, value in defaults.items()
                             if name not in ("record", "build") and getattr(arguments, name) not in (None, value)]
    arguments.extra_shown += [option for option, default in (
        (f"--seed {arguments.seed}", arguments.seed == 1),
        (f"--timed-limit {arguments.timed_limit}", arguments.timed_limit == "absolute"),
        (f"--drive-fraction {arguments.drive_fraction}", arguments.drive_fraction == DEFAULT_FRACTION)) if not default]
    for name, value in defaults.items():
        if getattr(arguments, name) is None:
            setattr(arguments, name, value)
    arguments.test = arguments.drive_check or grade["test"]
    arguments.wide_high, arguments.wide_low = wide_phases(arguments.period)
    design = json.loads((ROOT / arguments.design).read_text())

    runs = ["slow"] if arguments.drive_check else [run.strip() for run in arguments.runs.split(",") if run.strip()]
    for run in runs:
        if run not in RUNS:
            sys.exit(f"unknown run {run}")
    build = Path(arguments.build) if Path(arguments.build).is_absolute() else ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    stimulus_path = ROOT / arguments.vectors / f"{arguments.test}.stim"
    expected_path = ROOT / arguments.vectors / f"{arguments.test}.expect"
    inputs = [("vectors", f"``{arguments.vectors}/{arguments.test}.stim`` and ``{arguments.vectors}/{arguments.test}.expect``")]
    needs_netlist = [run for run in runs if run != "rtl"]
    netlist = spef = None
    try:
        for path in (stimulus_path, expected_path):
            if not path.is_file():
                raise RunError(f"missing {path}")
        if not arguments.drive_check:
            counts = read_stimulus(stimulus_path)
            arguments.switches = counts["switches"]
            arguments.vector_misses = vector_misses(counts)
            expected = read_expected(expected_path)
            stays = stays_of(expected)
            inputs.append(("counts from the vectors", f"{counts['switches']} switches, {len(expected)} expected packets, "
                                                      f"{counts['resets']} resets after the first release"))
        if needs_netlist:
            if not arguments.netlist:
                raise RunError(f"runs {', '.join(needs_netlist)} need --netlist")
            netlist = Path(arguments.netlist).resolve()
            if not netlist.is_file():
                raise RunError(f"missing netlist {netlist}")
            inputs.append(("netlist", f"``{shown_path(arguments.netlist)}``, sha256 {digest(netlist)}..."))
        if any(run in ("slow", "fast") for run in runs):
            if not arguments.spef:
                raise RunError("the timed runs need --spef")
            spef = Path(arguments.spef).resolve()
            if not spef.is_file():
                raise RunError(f"missing extraction {spef}")
            inputs.append(("extraction", f"``{shown_path(arguments.spef)}``, sha256 {digest(spef)}..."))
            inputs.append(("SDF", f"written for each corner by the timer with tests/switching/write_sdf.tcl "
                                  f"(make switching-sdf) from the netlist, the extraction, {arguments.sdc} and the kit's "
                                  "Liberty: cells slow_1p08V_125C or fast_1p32V_m40C, SRAMs slow_1p08V_125C or fast_1p32V_m55C; "
                                  f"then edited by {SDF_EDIT} (see Timing checks)"))
            inputs.append(("drive points", f"from the clock arrival reports of the same timer sessions, with {arguments.sdc} "
                                           f"and {PREC_SDC} (see each timed run)"))
            try:
                listed = read_instance_list(ROOT / SYNC_FIRST_STAGES)
                check_listed(listed, netlist_instances(netlist), SYNC_FIRST_STAGES)
            except EditError as error:
                raise RunError(str(error)) from error
            inputs.append(("synchronizers' first stages", f"``{SYNC_FIRST_STAGES}``, {len(listed)} instances, "
                                                          "each found in the netlist"))
    except RunError as error:
        sys.exit(f"switching record: {error}")
    inputs.append(("RTL and testbench", f"the files of {arguments.design}"))

    if arguments.drive_check:
        return drive_check(arguments, netlist, spef, design, build)

    print(f"switching record, {grade['name']} grade: run {arguments.test} at clk_wide {arguments.period} ns, "
          f"runs {', '.join(runs)}, seed {arguments.seed}, limit {arguments.min_phase:.2f} ns, "
          f"{arguments.switches} switches and {len(expected)} packets in the vectors", flush=True)
    for miss in arguments.vector_misses:
        print("  " + miss)
    results = {}
    for run in runs:
        folder = build / run
        folder.mkdir(parents=True, exist_ok=True)
        result = {"misses": list(arguments.vector_misses), "figures": None, "seconds": 0.0, "bench_passed": False}
        results[run] = result
        try:
            sdf = None
            drive = ""
            if run in ("slow", "fast"):
                sdf = prepare_timed(run, netlist, spef, arguments, folder, result)
                drive = plusargs(result["drives"])
            file_list = write_file_list(run, folder, netlist, design)
            print(f"run {run} ..." + (f" {drive}" if drive else ""), flush=True)
            found = run_bench(run, arguments, folder, file_list, sdf, drive, result)
            result["figures"], misses = judge(run, found, expected, stays, arguments)
            result["misses"] += misses
        except RunError as error:
            result["misses"].append(str(error))
        verdict = "PASS" if not result["misses"] else "FAIL"
        print(f"  {verdict} in {result['seconds']:.0f} s", flush=True)
        for miss in result["misses"][:8]:
            print("  " + miss)

    record = Path(arguments.record)
    write_record(record if record.is_absolute() else ROOT / record, arguments, results, inputs, len(expected))
    failed = [run for run, result in results.items() if result["misses"]]
    print(f"record written to {shown_path(arguments.record)}; {len(runs) - len(failed)} runs passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
