#!/usr/bin/env python3
"""Rise and fall delays of candidate clock-entry stages, from the timer.

The clock entry carries clk_wide through four NAND2 stages: the source gate,
the merge of the two gated sources, the functional select and
the merge in front of the core tree. Each stage inverts, so a rising edge at
the pin takes the falling arc of stages 1 and 3 and the rising arc of stages 2
and 4, and a falling edge the others. The high phase at the tree root grows by
the difference of the two paths' delays.

This script writes one netlist with a chain for every combination of stage
sizes, each stage loaded by the next one's input pin and a short wire, and the
last by the tree's root buffer. Each stage takes the clock on pin A or B. The timer reads it at the slow, typical and fast
corners, one session each, and reports each stage's delay and output slew for
both edges. Printed: the table, and the combinations whose distortion stays
within the band at every corner.

Usage: entry_stages.py --out FOLDER [--wire FF] [--root-cell CELL] [--port-load FF]
Needs FLOW_HOME (the flow platform's Liberty, which the layout and sign-off
read) and the timer `sta` on PATH.
"""

import argparse
import itertools
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
SIZES = ["sg13g2_nand2_1", "sg13g2_nand2_2"]
# the pin that takes the clock; the other one holds the enable
PINS = ["A", "B"]
OPTIONS = [(cell, pin) for cell in SIZES for pin in PINS]
STAGES = ["gate", "source merge", "functional select", "core merge"]


def netlist(combos, root_cell):
    ports = []
    body = []
    for index, combo in enumerate(combos):
        ports += [f"clk_{index}"]
        nets = [f"clk_{index}"] + [f"n{index}_{stage}" for stage in range(4)]
        for stage, (cell, pin) in enumerate(combo):
            other = "B" if pin == "A" else "A"
            body.append(f"  {cell} s{index}_{stage} (.{pin}({nets[stage]}), .{other}(en), .Y({nets[stage + 1]}));")
        body.append(f"  {root_cell} r{index} (.A({nets[4]}), .X(root_{index}));")
        ports += [f"root_{index}"]
    declarations = [f"  input clk_{i};" for i in range(len(combos))]
    declarations += [f"  output root_{i};" for i in range(len(combos))]
    return ("module entry_stages (en, " + ", ".join(ports) + ");\n  input en;\n" + "\n".join(declarations)
            + "\n" + "\n".join(body) + "\nendmodule\n")


def session(corner, library, folder, count, wire_pf, port_load_pf):
    script = folder / f"{corner}.tcl"
    script.write_text(f"""
read_liberty {library}
read_verilog {folder / 'entry_stages.v'}
link_design entry_stages
create_clock -name v -period 8.333
set_case_analysis 1 [get_ports en]
for {{set i 0}} {{$i < {count}}} {{incr i}} {{
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_$i]
  set_load {port_load_pf} [get_ports clk_$i]
  set_input_delay 0 -clock v [get_ports clk_$i]
  for {{set s 0}} {{$s < 4}} {{incr s}} {{
    set_load {wire_pf} [get_nets n${{i}}_$s]
  }}
  set_output_delay 0 -clock v [get_ports root_$i]
}}
for {{set i 0}} {{$i < {count}}} {{incr i}} {{
  foreach edge {{rise fall}} {{
    puts "CHAIN $i $edge"
    report_checks -${{edge}}_from [get_ports clk_$i] -through [get_pins r$i/A] -fields {{slew}} -digits 5
  }}
}}
""")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"entry_stages: the timer failed at the {corner} corner:\n{result.stderr[-2000:]}")
    return parse(result.stdout, count, corner)


STAGE_LINE = re.compile(r"^\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\^v])\s+s(\d+)_(\d)/Y\b")


def parse(text, count, corner):
    """Per chain and edge: the four stages' (delay, output slew, output direction)."""
    chains = {}
    current = None
    for line in text.splitlines():
        if line.startswith("CHAIN "):
            _, index, edge = line.split()
            current = (int(index), edge)
            chains[current] = []
            continue
        found = STAGE_LINE.match(line)
        if found and current:
            slew, delay, _, direction, index, stage = found.groups()
            if int(index) != current[0]:
                sys.exit(f"entry_stages: stage of chain {index} under chain {current[0]} at {corner}")
            chains[current].append((float(delay), float(slew), direction))
    for index in range(count):
        for edge in ("rise", "fall"):
            if len(chains.get((index, edge), [])) != 4:
                sys.exit(f"entry_stages: chain {index} {edge} at {corner}: expected 4 stages, "
                         f"read {len(chains.get((index, edge), []))}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--wire", type=float, default=2.0, help="wire load on each stage output, fF")
    parser.add_argument("--port-load", type=float, default=10.0, help="other loads on the clock pin, fF")
    parser.add_argument("--root-cell", default="sg13g2_buf_16", help="the tree's root buffer")
    parser.add_argument("--band", type=float, default=1.0, help="largest distortion shown as a fit, ps")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("entry_stages: FLOW_HOME is not set")
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    combos = list(itertools.product(OPTIONS, repeat=4))
    (folder / "entry_stages.v").write_text(netlist(combos, arguments.root_cell))
    library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    results = {}
    for corner, name in CORNERS.items():
        library = library_dir / name
        if not library.is_file():
            sys.exit(f"entry_stages: no Liberty {name}")
        results[corner] = session(corner, library, folder, len(combos), arguments.wire / 1000,
                                  arguments.port_load / 1000)

    print(f"# wire {arguments.wire} fF a stage, port load {arguments.port_load} fF, root {arguments.root_cell}")
    print("# distortion = fall path - rise path (ps): the high phase at the tree root grows by it")
    fits = []
    for index, combo in enumerate(combos):
        distortion = {}
        for corner in CORNERS:
            rise = sum(stage[0] for stage in results[corner][(index, "rise")])
            fall = sum(stage[0] for stage in results[corner][(index, "fall")])
            distortion[corner] = (fall - rise) * 1000
        sizes = " ".join(cell.replace("sg13g2_nand2_", "x") + pin for cell, pin in combo)
        worst = max(abs(value) for value in distortion.values())
        print(f"{sizes}  " + "  ".join(f"{corner} {distortion[corner]:+6.1f}" for corner in CORNERS)
              + f"  worst {worst:5.1f}")
        if worst <= arguments.band:
            fits.append((worst, index, sizes))
    print(f"# within {arguments.band} ps at every corner: {len(fits)}")
    for worst, index, sizes in sorted(fits):
        print(f"## {sizes} (worst {worst:.2f} ps)")
        for corner in CORNERS:
            for edge in ("rise", "fall"):
                stages = results[corner][(index, edge)]
                cells = "  ".join(f"{STAGES[s]} {d * 1000:6.1f} ps {direction} slew {sl * 1000:5.1f}"
                                  for s, (d, sl, direction) in enumerate(stages))
                print(f"   {corner:4} pin {edge}: {cells}")


if __name__ == "__main__":
    main()
