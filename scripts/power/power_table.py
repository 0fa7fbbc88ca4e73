#!/usr/bin/env python3
"""Power by unit and by class"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOP_SCRIPT = HERE / "flop_clock_power.tcl"
TOTAL_TOLERANCE = 0.005
REGISTER_TOLERANCE = 1e-6
# A quiet register's data part can come out a little below 0, because the
# kit gives some data-pin transitions negative internal energy.
CLOCK_EXCESS_TOLERANCE = 0.01
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_HEADER = ["instance", "cell", "total_w", "clock_internal_w", "clock_switching_w", "clock_leakage_w",
               "clock_total_w"]

CLASSES = ["clock tree", "flop clock pins", "flop data", "combinational", "SRAMs"]
SOURCES = {
    "clock tree": "measured (sign-off power check)",
    "flop clock pins": "measured (data-side activity set to 0)",
    "flop data": "derived (register total less clock pins)",
    "combinational": "measured (sign-off power check)",
    "SRAMs": "measured (sign-off power check)",
}

# Cells at the top level carry no unit, so they are grouped by the name that
# the flow stage that added them gives. Synthesis flattens the logic and
# keeps hierarchical names on registers only, so its gates land here too.
TOP_LEVEL_GROUPS = [
    (r"clkbuf_", "clock tree buffers"),
    (r"(rebuffer|fanout|load_slew|max_cap)\d+$", "repair buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"hold_split_", "hold buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"remap\d+$", "remap logic"),
    (r"_\d+_$", "synthesized logic"),
    (r"scan_lockup_", "scan lockup"),
    (r"scan_enable_tree_", "scan enable tree"),
    (r"spare_", "spare cells"),
    (r"FILLER_", "fill"),
    (r"ANTENNA_", "antenna diodes"),
]


class TableError(Exception):
    pass


def say(text):
    print(f"power_table: {text}", flush=True)


def readable(path):
    if not Path(path).is_file():
        raise TableError(f"missing file {path}")
    return Path(path)


def power_inputs(run):
    text = readable(run / "power" / "power.tcl").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    odb = re.search(r'^set ::so::odb "(.*)"$', text, re.M)
    if not libs or not odb:
        raise TableError(f"{run / 'power' / 'power.tcl'} names no Liberty files or no database")
    return re.findall(r'"([^"]+)"', libs.group(1)), Path(odb.group(1))


def read_liberty(paths):
    """Kind, clock pins and output pins of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", readable(path).read_text(), flags=re.S)
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), {"register": False, "gate": False, "memory": False,
                                                         "clocks": set(), "inputs": set(),
                                                         "outputs": set()})
            elif cell is not None:
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
                if found:
                    pin = re.sub(r"\[.*", "", found.group(1))
                    pin_depth = depth
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cell["register"] = True
                if re.match(r"\s*memory\s*\(", line):
                    cell["memory"] = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
                if pin is not None and re.match(r'\s*clock\s*:\s*"?true"?', line):
                    cell["clocks"].add(pin)
                found = re.match(r'\s*direction\s*:\s*"?(input|output)"?', line)
                if pin is not None and found:
                    cell[found.group(1) + "s"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def read_instances(path):
    rows = {}
    with readable(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path}:{number}: a figure is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise TableError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise TableError(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise TableError(f"{path} lists no instance")
    return rows


def read_flops(path):
    rows = {}
    with readable(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FLOP_HEADER:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                total, clock = float(fields[2]), float(fields[6])
            except ValueError:
                raise TableError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            rows[fields[0]] = (fields[1], total, clock)
    return rows


def read_netlist(path):
    """Ports, and each instance's pin-to-net map, of a flat Verilog netlist."""
    text = readable(path).read_text()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise TableError(f"{path}: no module header")
    ports = {name.strip() for name in module.group(1).split(",")}
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text[module.end():], re.M | re.S):
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s,]+|\{[^}]*\})\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


# The clock tree class holds three kinds of cell: the buffers that the tree
# builder inserts (top-level names beginning with clkbuf_, this kit's tree
# has no inverters), the integrated clock gates (Liberty cells marked
# clock_gating_integrated_cell), and every cell of u_clock_entry, including
# its synchronizer flops and enable latches.
def is_tree(name, cell, liberty):
    return name.startswith("clkbuf_") or name.startswith("u_clock_entry.") or liberty[cell]["gate"]


def check_clock_paths(netlist, liberty):
    """Walk back from every clock pin to a port, a tie cell or the clock entry; each cell passed must be a tree cell."""
    ports, instances = netlist
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in liberty.get(cell, {}).get("outputs", ()):
            if pin in pins:
                drivers[pins[pin]] = name
    seen = set()
    walked = 0
    for name, (cell, pins) in instances.items():
        kind = liberty.get(cell)
        if kind is None or not (kind["register"] or kind["memory"] or kind["gate"]):
            continue
        pending = [pins[pin] for pin in kind["clocks"] if pin in pins]
        while pending:
            net = pending.pop()
            if net in seen or net in ports:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise TableError(f"the clock net {net} of {name} has no driver in the netlist")
            driver_cell, driver_pins = instances[driver]
            if not liberty[driver_cell]["inputs"]:
                continue
            if not is_tree(driver, driver_cell, liberty):
                raise TableError(f"{driver} ({driver_cell}) drives a clock net but is outside the clock tree rule")
            walked += 1
            if driver.startswith("u_clock_entry."):
                continue
            inputs = liberty[driver_cell]["clocks"] or liberty[driver_cell]["inputs"]
            pending += [driver_pins[pin] for pin in inputs if pin in driver_pins]
    return walked


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    for pattern, group in TOP_LEVEL_GROUPS:
        if re.match(pattern, name):
            return "top: " + group
    raise TableError(f"top-level instance {name} matches no unit rule")


def run_flop_script(run, flops):
    say(f"running flop_clock_power.tcl on {run}")
    start = time.time()
    log = flops.with_suffix(".log")
    environment = dict(os.environ, POWER_RUN=str(run), POWER_OUT=str(flops))
    with log.open("w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(FLOP_SCRIPT)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    if result.returncode != 0 or "FLOP CLOCK POWER DONE" not in text:
        flops.unlink(missing_ok=True)
        raise TableError(f"flop_clock_power.tcl failed (exit {result.returncode}), see {log}")
    say(f"flop clock power done in {time.time() - start:.0f} s")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def plain_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


def figure_value(figures, key):
    value = figures.get(key)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def build_tables(run, flops_path):
    # read the run's inputs
    libs, odb = power_inputs(run)
    liberty = read_liberty(libs)
    say(f"read {len(liberty)} Liberty cells from {len(libs)} files")
    instances = read_instances(run / "power" / "instances.tsv")
    say(f"read {len(instances)} instances")
    try:
        report = json.loads(readable(run / "report.json").read_text())
    except ValueError as error:
        raise TableError(f"cannot parse {run / 'report.json'}: {error}") from None
    figures = report.get("figures", {})
    reported = figure_value(figures, "power_mw")
    if reported is None or reported <= 0:
        raise TableError(f"{run / 'report.json'} gives no positive power_mw")
    label = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")

    # check that only tree cells drive clock nets
    netlist = read_netlist(odb.with_suffix(".v"))
    walked = check_clock_paths(netlist, liberty)
    say(f"clock paths walked through {walked} driving cells, all inside the clock tree rule")

    # sort each instance into its unit and class
    flops = read_flops(flops_path)
    by_unit = defaultdict(lambda: defaultdict(float))
    cells_in_unit = defaultdict(int)
    by_class = defaultdict(float)
    registers = 0
    negative = 0
    for name, (cell, total) in instances.items():
        kind = liberty.get(cell)
        if kind is None:
            raise TableError(f"{name} ({cell}) falls in no class: its cell is in none of the run's Liberty files")
        unit = unit_of(name)
        cells_in_unit[unit] += 1
        parts = {}
        if is_tree(name, cell, liberty):
            parts["clock tree"] = total
        elif kind["memory"]:
            parts["SRAMs"] = total
        elif kind["register"]:
            if name not in flops:
                raise TableError(f"register {name} is missing from {flops_path}")
            _, flop_total, clock = flops[name]
            if abs(flop_total - total) > REGISTER_TOLERANCE * abs(total):
                raise TableError(f"{name}: {flop_total} W in {flops_path} against {total} W in instances.tsv")
            if clock > total * (1 + CLOCK_EXCESS_TOLERANCE):
                raise TableError(f"{name}: clock-pin part {clock} W exceeds its total {total} W")
            parts["flop clock pins"] = clock
            parts["flop data"] = total - clock
            registers += 1
            negative += clock > total
        elif not kind["clocks"]:
            parts["combinational"] = total
        else:
            raise TableError(f"{name} ({cell}) falls in no class: it has a clock pin but is no register or gate")
        for kind_name, value in parts.items():
            by_unit[unit][kind_name] += value
            by_class[kind_name] += value
    say(f"{registers} registers split, {negative} of them with a data part below 0")
    extra = [name for name in flops if name not in instances]
    if extra:
        raise TableError(f"{flops_path} lists {len(extra)} registers that instances.tsv lacks, such as {extra[0]}")

    # compare with the run's own total
    total = sum(by_class.values())
    difference = total * 1e3 / reported - 1
    say(f"total {total * 1e3:.3f} mW against report.json's {reported:.3f} mW ({difference * 100:+.3f} %)")
    if abs(difference) > TOTAL_TOLERANCE:
        raise TableError(f"the instances add up to {total * 1e3:.3f} mW, report.json gives {reported:.3f} mW "
                         f"(more than {TOTAL_TOLERANCE * 100} % apart)")
    return label, total, by_unit, cells_in_unit, by_class, registers, figures


def write_tables(run, out, label, total, by_unit, cells_in_unit, by_class, registers, figures):
    # list units by power, hierarchy first
    hierarchical = sorted((unit for unit in by_unit if not unit.startswith("top: ")),
                          key=lambda unit: -sum(by_unit[unit].values()))
    top_level = sorted((unit for unit in by_unit if unit.startswith("top: ")),
                       key=lambda unit: -sum(by_unit[unit].values()))
    unit_header = ["unit", "cells", "mW", "share %"] + [f"{name} mW" for name in CLASSES]
    unit_rows = []
    for unit in hierarchical + top_level:
        power = sum(by_unit[unit].values())
        unit_rows.append([unit, cells_in_unit[unit], milliwatts(power), f"{power / total * 100:.1f}"]
                         + [milliwatts(by_unit[unit][name]) if name in by_unit[unit] else "" for name in CLASSES])
    unit_rows.append(["total", sum(cells_in_unit.values()), milliwatts(total), "100.0"]
                     + [milliwatts(by_class[name]) for name in CLASSES])

    # list classes with the source of each figure
    class_header = ["class", "mW", "share %", "source"]
    class_rows = [[name, milliwatts(by_class[name]), f"{by_class[name] / total * 100:.1f}", SOURCES[name]]
                  for name in CLASSES]
    class_rows.append(["total", milliwatts(total), "100.0", "measured (sign-off power check)"])

    # repeat the run's own split
    report_rows = []
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        value = figure_value(figures, key)
        report_rows.append([key, "absent" if value is None else f"{value:.3f}"])

    # print the tables, then write them
    print()
    print(plain_table(unit_header, unit_rows))
    print()
    print(plain_table(class_header, class_rows))
    print()
    print(plain_table(["report.json", "mW"], report_rows))

    workload = re.search(r"on the run (\S+), mode (\w+)", label)
    title = f"Power in {workload.group(2)} ({workload.group(1)})" if workload else f"Power of {run.name}"
    text = [title, "=" * len(title), ""]
    text.append(f"The sign-off power check gave {label or 'the total below'}. Every figure is in mW. "
                "A register's clock-pin part is its power with the activity of every other pin set to 0 "
                f"and the duty kept, from flop_clock_power.tcl on the same inputs. {registers} registers are "
                "split this way. The data part is the register's total less that. The clock entry's own "
                "registers count as clock tree.\n")
    text.append(list_table("Power by unit", unit_header, unit_rows))
    text.append(list_table("Power by class", class_header, class_rows))
    text.append(list_table("The run's own split (report.json)", ["figure", "mW"], report_rows))
    out.write_text("\n".join(text))
    say(f"wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by class.")
    parser.add_argument("run", help="sign-off run folder, holding power/ and report.json")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--flops", help="output of flop_clock_power.tcl; made next to --out when not given")
    arguments = parser.parse_args()
    run = Path(arguments.run).resolve()
    out = Path(arguments.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    # measure the clock pins unless given, then tabulate
    try:
        if arguments.flops:
            flops = Path(arguments.flops).resolve()
        else:
            flops = out.with_name(out.stem + "_flops.tsv")
            run_flop_script(run, flops)
        results = build_tables(run, flops)
        write_tables(run, out, *results)
    except TableError as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
