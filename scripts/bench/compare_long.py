#!/usr/bin/env python3
"""pce_long's bench vectors compared with pce's"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from compare_releases import CompareError, read_words, run_names, split_commands, split_packets  # noqa: E402
from compare_releases import Run as ReleaseRun  # noqa: E402
from bench import COMMAND_MODE, COMMAND_PACKET, COMMAND_RESET, COMMAND_WAIT_PACKETS, SKIP_MARK  # noqa: E402
from pce_model import (  # noqa: E402
    ACTIVE_BASE, ADDR_COMMIT, ADDR_ID, BANK_OFFSET, OP_WRITE, PCE, PCE_LONG, PREC, SHADOW_BASE, TYPE_READ,
    TYPE_RESULT, WIDE,
)

DELAY_ADDRESSES = {base[mode] + BANK_OFFSET["DELAY"] for base in (SHADOW_BASE, ACTIVE_BASE) for mode in (WIDE, PREC)}
WIDE_DELAY = SHADOW_BASE[WIDE] + BANK_OFFSET["DELAY"]

# Runs where a difference may stand. A DELAY read-back differs wherever a write with bit 9 set has landed:
# the configuration run's write of 0xFFFFFE00, and the handshake run's PREC bank, whose words hold 0x200
# plus their address (0x227 at DELAY).
READ_BACK_RUNS = ("config", "reset_handshake")
CLAMP_RUN = "limits"


class Run(ReleaseRun):
    """A run's commands and packet items, from its two files, with one word flipped if asked."""

    def __init__(self, folder, name, flip=None):
        self.name = name
        files = {}
        for suffix in ("stim", "expect"):
            words = read_words(os.path.join(folder, "%s.%s" % (name, suffix)))
            if flip is not None and flip[0] == suffix:
                if not 0 <= flip[1] < len(words):
                    raise CompareError("%s.%s has no word %d to flip" % (name, suffix, flip[1]))
                words[flip[1]] ^= 1
            files[suffix] = words
        self.lengths = {suffix: len(words) for suffix, words in files.items()}
        self.commands = split_commands(files["stim"], name)
        self.items = split_packets(files["expect"], name)


class Tally:
    """The differences found so far that the comparison allows."""

    def __init__(self):
        self.ids = 0
        self.read_backs = 0


def packets(items):
    return sum(1 for item in items if item[0] != SKIP_MARK)


def results(items):
    return sum(1 for item in items if item[0] != SKIP_MARK and item[0] >> 28 == TYPE_RESULT)


def compare_packet(name, index, before, after, tally):
    """Equal packets, but for ID words and, in READ_BACK_RUNS, DELAY read-backs that add bit 9."""
    if (before[0] == SKIP_MARK) != (after[0] == SKIP_MARK) or len(before) != len(after) or before[0] != after[0]:
        raise CompareError("item %d is %s in pce_long, %s in pce" % (index, describe(after), describe(before)))
    if before[0] == SKIP_MARK:
        return
    reads = before[0] >> 28 == TYPE_READ
    address = before[0] & 0xFFFF
    for offset, (old, new) in enumerate(zip(before, after)):
        register = address + offset - 1 if reads and 0 < offset < len(before) - 1 else None
        if register == ADDR_ID:
            if old != PCE.block_id or new != PCE_LONG.block_id:
                raise CompareError("packet %d reads ID %08x in pce_long and %08x in pce" % (index, new, old))
            tally.ids += 1
        elif old == new:
            continue
        elif register in DELAY_ADDRESSES and name in READ_BACK_RUNS and new == old | 0x200 and old < 0x200:
            tally.read_backs += 1
        else:
            raise CompareError("packet %d (%08x) word %d is %08x in pce_long, %08x in pce" % (index, before[0], offset,
                                                                                               new, old))


def describe(item):
    if item[0] == SKIP_MARK:
        return "a skip region of %d" % item[1]
    return "a packet of %d words with header %08x" % (len(item), item[0])


def compare_items(name, pce_items, long_items, tally, first=0):
    if len(long_items) < len(pce_items):
        raise CompareError("%d packet items from item %d in pce_long, %d in pce" % (len(long_items), first,
                                                                                   len(pce_items)))
    for index, (before, after) in enumerate(zip(pce_items, long_items)):
        compare_packet(name, first + index, before, after, tally)


def compare_commands(pce_commands, long_commands, first_pce, first_long, shift=0):
    """Equal commands, WAIT_PACKETS counts aside, which may differ by shift."""
    if len(long_commands) < len(pce_commands):
        raise CompareError("pce_long stops after %d of pce's %d commands from %d" % (len(long_commands),
                                                                                    len(pce_commands), first_pce))
    for offset, (before, after) in enumerate(zip(pce_commands, long_commands)):
        if before[0] == COMMAND_WAIT_PACKETS and after[0] == COMMAND_WAIT_PACKETS and after[1] - shift == before[1]:
            continue
        if before != after:
            raise CompareError("pce's command %d differs from pce_long's command %d" % (first_pce + offset,
                                                                                       first_long + offset))


def first_difference(pce, long):
    for index, before in enumerate(pce.commands[:-1]):
        if index >= len(long.commands) - 1 or long.commands[index] != before:
            return index
    return len(pce.commands) - 1


def writes_delay(command):
    return command[0] == COMMAND_PACKET and command[2][0] >> 28 == OP_WRITE and command[2][0] & 0xFFFF == WIDE_DELAY


def clamp_end(commands, start):
    """The first command from start on that writes a register other than the WIDE bank's DELAY and COMMIT."""
    for index in range(start, len(commands)):
        operation, _, data = commands[index]
        if operation == COMMAND_PACKET and data[0] >> 28 == OP_WRITE \
                and data[0] & 0xFFFF not in (WIDE_DELAY, ADDR_COMMIT):
            return index
    raise CompareError("no write of another register ends the clamp from command %d" % start)


def waits(commands, start, end):
    return [argument for operation, argument, _ in commands[start:end] if operation == COMMAND_WAIT_PACKETS]


def delay_values(commands, start, end):
    return [str(data[1]) for command in commands[start:end] if writes_delay(command) for data in [command[2]]]


def compare_run(pce, long, tally):
    """Check one run; return the commands and items where pce_long's own part starts, and a note."""
    start = first_difference(pce, long)
    note = ""
    if start == len(pce.commands) - 1:
        compare_items(pce.name, pce.items, long.items, tally)
        return start, len(pce.items), note

    if pce.name != CLAMP_RUN:
        raise CompareError("pce's command %d differs from pce_long's" % start)
    if not (writes_delay(pce.commands[start]) and writes_delay(long.commands[start])):
        raise CompareError("pce's command %d differs from pce_long's, and it is no write of DELAY" % start)

    # clamp: commands from the first DELAY write to the next write of another register
    end_pce = clamp_end(pce.commands, start)
    end_long = clamp_end(long.commands, start)
    before = waits(pce.commands, 0, start)
    waited = before[-1] if before else 0
    after_pce = waits(pce.commands, end_pce, len(pce.commands))
    after_long = waits(long.commands, end_long, len(long.commands))
    if not after_pce or not after_long:
        raise CompareError("no WAIT_PACKETS after the clamp closes its packets")
    shift = after_long[0] - after_pce[0]
    suffix = pce.commands[end_pce:-1]
    compare_commands(suffix, long.commands[end_long:], end_pce, end_long, shift)

    # packets: equal up to the wait before the clamp, free up to the wait after it, then equal again
    first = pce.item_after_packets(waited)
    compare_items(pce.name, pce.items[:first], long.items[:first], tally)
    resume_pce = pce.item_after_packets(after_pce[0] - 1)
    resume_long = long.item_after_packets(after_long[0] - 1)
    compare_items(pce.name, pce.items[resume_pce:], long.items[resume_long:], tally, resume_long)
    window_pce = pce.items[first:resume_pce]
    window_long = long.items[first:resume_long]
    same = next((index for index, (old, new) in enumerate(zip(window_pce, window_long)) if old != new),
                min(len(window_pce), len(window_long)))
    note = ("; clamp: DELAY written %s in pce and %s in pce_long, commands %d to %d against %d to %d, "
            "packets %d to %d (%d results) against %d to %d (%d results), the first %d of them equal" % (
                ", ".join(delay_values(pce.commands, start, end_pce)),
                ", ".join(delay_values(long.commands, start, end_long)),
                start, end_pce - 1, start, end_long - 1, first, resume_pce - 1, results(window_pce),
                first, resume_long - 1, results(window_long), same))
    return end_long + len(suffix), resume_long + len(pce.items) - resume_pce, note


def own_part(long, commands, items):
    part = long.commands[commands:-1]
    words = sum(1 + len(command[2]) for command in part)
    modes = sum(1 for command in part if command[0] == COMMAND_MODE)
    resets = sum(1 for command in part if command[0] == COMMAND_RESET)
    return "%d commands (%d stimulus words), %d packets (%d results), MODE %d, RESET %d" % (
        len(part), words, packets(long.items[items:]), results(long.items[items:]), modes, resets)


def compare(arguments):
    names = run_names(arguments.pce)
    if run_names(arguments.long) != names:
        raise CompareError("%s holds runs %s, %s holds %s" % (arguments.long, " ".join(run_names(arguments.long)),
                                                              arguments.pce, " ".join(names)))
    flip = None
    if arguments.flip:
        target, _, word = arguments.flip.partition(":")
        name, _, suffix = target.rpartition(".")
        if name not in names or suffix not in ("stim", "expect"):
            raise CompareError("no file %s to flip a word in" % target)
        flip = (name, suffix, int(word) if word else None)
    unknown = set(arguments.appended) - set(names)
    if unknown:
        raise CompareError("no run %s to hold pce_long's own steps" % ", ".join(sorted(unknown)))

    failures = 0
    for name in names:
        tally = Tally()
        try:
            print("comparing %s" % name, flush=True)
            pce = Run(arguments.pce, name)
            planted = None
            if flip and flip[0] == name:
                planted = (flip[1], pce.lengths[flip[1]] - 2 if flip[2] is None else flip[2])
                print("  flipping bit 0 of word %d of %s.%s" % (planted[1], name, planted[0]), flush=True)
            long = Run(arguments.long, name, planted)
            commands, items, note = compare_run(pce, long, tally)
            own = commands < len(long.commands) - 1 or items < len(long.items)
            if own and name not in arguments.appended:
                raise CompareError("pce_long adds %s, but this run takes no steps of its own"
                                   % own_part(long, commands, items))
            if not own and name in arguments.appended:
                raise CompareError("pce_long adds nothing after pce's part")
        except (OSError, CompareError) as error:
            failures += 1
            print("%-20s FAIL  %s" % (name, error), flush=True)
            continue
        read_backs = ", %d DELAY read-backs with bit 9 set" % tally.read_backs if tally.read_backs else ""
        added = "; pce_long's own steps: %s" % own_part(long, commands, items) if own else ""
        print("%-20s pass  pce's %d commands and %d packets, %d ID word%s %08x for %08x%s%s%s"
              % (name, len(pce.commands), packets(pce.items), tally.ids, "" if tally.ids == 1 else "s",
                 PCE_LONG.block_id, PCE.block_id, read_backs, note, added), flush=True)
    print("%d runs, %d failed" % (len(names), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare pce_long's bench vectors with pce's.")
    parser.add_argument("pce", help="pce's vector folder")
    parser.add_argument("long", help="pce_long's vector folder")
    parser.add_argument("--appended", nargs="*", default=[], metavar="RUN",
                        help="the runs that end with steps of pce_long's own")
    parser.add_argument("--flip", metavar="RUN.SUFFIX[:WORD]",
                        help="flip bit 0 of one word of a pce_long file as read, by default the last but one "
                             "word that pce's run has")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (OSError, CompareError) as error:
        print("compare_long: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
