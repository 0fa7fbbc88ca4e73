#!/usr/bin/env python3
"""Power of the clock gating groups"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tables import show  # noqa: E402

# Register groups by instance name. The patterns match the names of release
# 1.1 and of the gated RTL, where some registers moved into generate blocks.
GROUPS = [
    ("config_shadow_banks", r"u_config\.u_(wide|prec)_bank\.shadow_"),
    ("config_active_banks", r"u_config\.u_(wide|prec)_bank\.active_"),
    ("response_words", r"u_config\.u_response\.(data_words|g_word)"),
    ("response_data", r"u_config\.response_data"),
    ("running_bank_outputs", r"u_config\.cfg_(b0|b1|b2|a1|a2|hyst_high|hyst_low|delay|nominal|min_period|max_period|sync)\["),
    ("biquad_x0", r"u_detector\.u_biquad\.x0"),
    ("biquad_operands", r"u_detector\.u_biquad\.operand_"),
    ("biquad_products", r"u_detector\.u_biquad\.product_"),
    ("biquad_accumulator", r"u_detector\.u_biquad\.accumulator"),
    ("biquad_filter_state", r"u_detector\.u_biquad\.(x1|x2|y1|y2)\["),
    ("detector_period_state",
     r"u_detector\.(in_period|length|from_crossing|from_timeout|after_unreported|period_mode|reference)\b"),
    ("detector_closed_header", r"u_detector\.mark_(timeout|discontinuity|mode|closed_length|closed_reference)\b"),
    ("detector_fill", r"u_detector\.(fill_count|filled)\b"),
    ("phase_quotient", r"u_phase\.(quotient|remainder)\["),
    ("phase_memory_address", r"u_phase\.memory_(address|write_data)\["),
    ("phase_table_word", r"u_phase\.table_word"),
    ("phase_issue_registers", r"u_phase\.(issue_(start|report|channels|over|spacing|sine|cosine|timeout|discontinuity"
                              r"|mode|closed_length|closed_reference)|g_issue\[\d+\]\.channels)"),
    ("phase_divider", r"u_phase\.u_divider\.(quotient|remainder)\["),
    ("delay_read_flops", r"u_delay_line\.read_(low|middle|high)"),
    ("delay_write_pointer", r"u_delay_line\.write_pointer"),
    ("range", r"u_range\.(hold_count|g_channel\[\d+\]\.hold_count)"),
    ("packer_count", r"u_packer\.(remaining|upper_next)\b"),
    ("packer_upper_word", r"u_packer\.upper_word"),
    ("packer_header_tag", r"u_packer\.header_tag"),
    ("queue_read_data", r"u_queue\.fab_queue_data"),
]
FLOP_HEADER = ["instance", "cell", "total_w", "clock_internal_w", "clock_switching_w", "clock_leakage_w",
               "clock_total_w"]
FRACTION_ROW = re.compile(r"^   \* - (\w+)$")


class GroupError(Exception):
    pass


def say(text):
    print(f"group_power: {text}", flush=True)


# read the registers' total and clock-pin power
def read_flops(path):
    if not Path(path).is_file():
        raise GroupError(f"missing file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != FLOP_HEADER:
        raise GroupError(f"{path} does not start with the register table's header")
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            flops[fields[0]] = (float(fields[2]), float(fields[6]))
        except (IndexError, ValueError):
            raise GroupError(f"{path}:{number}: cannot parse {line!r}")
        if len(fields) != len(FLOP_HEADER):
            raise GroupError(f"{path}:{number}: cannot parse {line!r}")
    return flops


# read the load fractions that load_fractions.py wrote, one column per workload
def read_fractions(path):
    if not Path(path).is_file():
        raise GroupError(f"missing file {path}")
    lines = Path(path).read_text().splitlines()
    fractions = {}
    for index, line in enumerate(lines):
        found = FRACTION_ROW.match(line)
        if not found or found.group(1) not in dict(GROUPS):
            continue
        cells = [cell.strip()[2:].strip() for cell in lines[index + 1:index + 7]]
        try:
            fractions[found.group(1)] = (float(cells[3]), float(cells[5]))
        except (IndexError, ValueError):
            raise GroupError(f"{path}: cannot parse the row of {found.group(1)}")
    missing = [name for name, _ in GROUPS if name not in fractions]
    if missing:
        raise GroupError(f"{path} has no fraction for {', '.join(missing)}")
    return fractions


def main():
    parser = argparse.ArgumentParser(description="Total and clock-pin power of each clock gating group, from "
                                                 "the register table of power_table.py.")
    parser.add_argument("flops", help="register table (flop_clock_power.tcl's output)")
    parser.add_argument("--fractions", help="load fractions (load_fractions.py's RST); adds the expected saving")
    parser.add_argument("--workload", type=int, default=0, help="column of the fractions: 0 WIDE, 1 PREC")
    parser.add_argument("--out", help="RST file for the table")
    arguments = parser.parse_args()

    try:
        flops = read_flops(arguments.flops)
        fractions = read_fractions(arguments.fractions) if arguments.fractions else None
        # sort every register into at most one group
        members = {name: [] for name, _ in GROUPS}
        for instance in flops:
            found = [name for name, pattern in GROUPS if re.match(pattern, instance)]
            if len(found) > 1:
                raise GroupError(f"{instance} matches groups {', '.join(found)}")
            if found:
                members[found[0]].append(instance)
        empty = [name for name, names in members.items() if not names]
        if empty:
            raise GroupError(f"no register matches group {', '.join(empty)}")
    except GroupError as error:
        say(f"FAIL {error}")
        return 1

    # total each group
    header = ["group", "flops", "total mW", "clock pins mW"]
    if fractions:
        header += ["load fraction", "expected saving mW"]
    rows = []
    sums = [0, 0.0, 0.0, 0.0]
    for name, _ in GROUPS:
        total = sum(flops[instance][0] for instance in members[name]) * 1e3
        clock = sum(flops[instance][1] for instance in members[name]) * 1e3
        row = [name, str(len(members[name])), f"{total:.3f}", f"{clock:.3f}"]
        sums[0] += len(members[name])
        sums[1] += total
        sums[2] += clock
        if fractions:
            fraction = fractions[name][arguments.workload]
            saving = clock * (1.0 - fraction)
            sums[3] += saving
            row += [f"{fraction:.5f}", f"{saving:.3f}"]
        rows.append(row)
    last = ["all groups", str(sums[0]), f"{sums[1]:.3f}", f"{sums[2]:.3f}"]
    if fractions:
        last += ["", f"{sums[3]:.3f}"]
    rows.append(last)

    # print the table, and write it when asked
    show(header, rows, arguments.out)
    if arguments.out:
        say(f"wrote {arguments.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
