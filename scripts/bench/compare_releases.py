#!/usr/bin/env python3
"""Bench vectors of releases 1.3, 1.4 and HEAD compared"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bench import COMMAND_END, COMMAND_MODE, COMMAND_PACKET, COMMAND_RESET, COMMAND_WAIT_PACKETS, SKIP_MARK  # noqa: E402
from pce_model import ADDR_ID, BLOCK_ID, TYPE_READ, TYPE_RESULT  # noqa: E402
from vector_format import DATA_WORDS  # noqa: E402

BASE_ID = 0x50434501
CHANGE_ID = 0x50434502


class CompareError(Exception):
    pass


class Run:
    """One run's stimulus commands and expected packets, as read from its two files."""

    def __init__(self, folder, name, release, block_id, flip=None):
        self.name = name
        self.release = release
        self.block_id = block_id
        stimulus = read_words(os.path.join(folder, name + ".stim"))
        expected = read_words(os.path.join(folder, name + ".expect"))
        if flip == name + ".stim":
            stimulus[-2] ^= 1
        elif flip == name + ".expect":
            expected[-2] ^= 1
        self.commands = split_commands(stimulus, name)
        self.items = split_packets(expected, name)

    def count(self, operation):
        return sum(1 for command in self.commands if command[0] == operation)

    def packets_before(self, position):
        return sum(1 for item in self.items[:position] if item[0] != SKIP_MARK)

    def item_after_packets(self, packets):
        """Index of the item that follows the first given number of packets."""
        seen = 0
        for index, item in enumerate(self.items):
            if seen == packets:
                return index
            if item[0] != SKIP_MARK:
                seen += 1
        if seen == packets:
            return len(self.items)
        raise CompareError("%s has %d packets, fewer than %d" % (self.name, seen, packets))


def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                words.append(int(line, 16))
            except ValueError:
                raise CompareError("%s line %d is not a hexadecimal word" % (path, number)) from None
    return words


def split_commands(words, name):
    """Commands as (operation, argument, data words), END included."""
    commands = []
    index = 0
    while index < len(words):
        operation = words[index] >> 24
        argument = words[index] & 0xFFFFFF
        if operation == COMMAND_PACKET:
            length = argument
        elif operation in DATA_WORDS:
            length = DATA_WORDS[operation]
        else:
            raise CompareError("%s.stim: unknown command %08x at word %d" % (name, words[index], index))
        if index + 1 + length > len(words):
            raise CompareError("%s.stim: command at word %d is cut short" % (name, index))
        commands.append((operation, argument, tuple(words[index + 1:index + 1 + length])))
        index += 1 + length
    if not commands or commands[-1][0] != COMMAND_END:
        raise CompareError("%s.stim does not end with END" % name)
    return commands


def split_packets(words, name):
    """Packets as word tuples, and skip regions as (SKIP_MARK, count)."""
    items = []
    index = 0
    while index < len(words):
        if words[index] == SKIP_MARK:
            if index + 1 >= len(words):
                raise CompareError("%s.expect: skip mark without a count at word %d" % (name, index))
            items.append((SKIP_MARK, words[index + 1]))
            index += 2
            continue
        length = (words[index] >> 16) & 0xFF
        if length < 2 or index + length > len(words):
            raise CompareError("%s.expect: no packet of %d words fits at word %d" % (name, length, index))
        items.append(tuple(words[index:index + length]))
        index += length
    return items


# packet normalization

def normal_packet(item, block_id, sequence_shift):
    """A packet with its ID words checked and replaced, and its sequence number shifted."""
    if item[0] == SKIP_MARK:
        return item
    header = item[0]
    words = list(item)
    if header >> 28 == TYPE_READ:
        address = header & 0xFFFF
        for offset in range(len(words) - 2):
            if address + offset == ADDR_ID:
                if words[1 + offset] != block_id:
                    return ("ID", words[1 + offset], block_id)
                words[1 + offset] = "ID"
    elif header >> 28 == TYPE_RESULT:
        sequence = (header - sequence_shift) & 0xFFFF
        words[0] = header & ~0xFFFF | sequence
        words[-1] = sequence
    return tuple(words)


def first_sequence(items):
    for item in items:
        if item[0] != SKIP_MARK and item[0] >> 28 == TYPE_RESULT:
            return item[0] & 0xFFFF
    return None


def compare_packets(old, old_items, new, new_items, what):
    """Equal packets, ID words aside, with sequence numbers counted from the first result."""
    if len(new_items) < len(old_items):
        raise CompareError("%s: %d packets, %s has %d" % (what, len(new_items), old.name, len(old_items)))
    old_first = first_sequence(old_items)
    new_first = first_sequence(new_items[:len(old_items)])
    shift = 0 if old_first is None or new_first is None else (new_first - old_first) & 0xFFFF
    for index, (before, after) in enumerate(zip(old_items, new_items)):
        before = normal_packet(before, old.block_id, 0)
        after = normal_packet(after, new.block_id, shift)
        if before != after:
            raise CompareError("%s: packet %d differs from %s's: %s" % (what, index, old.release, difference(before, after)))
    return shift


def difference(before, after):
    if before[0] == "ID" or after[0] == "ID":
        return "ID word %08x where %08x belongs" % (after if after[0] == "ID" else before)[1:]
    if len(before) != len(after):
        return "%d words, was %d" % (len(after), len(before))
    offset = next(offset for offset in range(len(before)) if before[offset] != after[offset])
    return "word %d of %08x is %s, was %s" % (offset, after[0], word_text(after[offset]), word_text(before[offset]))


def word_text(word):
    return word if isinstance(word, str) else "%08x" % word


# run relations

def prefix(old, new):
    """Check that old is the start of new; return the number of commands and packet items kept."""
    kept = len(old.commands) - 1
    for index in range(kept):
        if index >= len(new.commands) - 1 or new.commands[index] != old.commands[index]:
            raise CompareError("%s's stimulus command %d differs from %s's" % (new.release, index, old.release))
    compare_packets(old, old.items, new, new.items, new.release)
    return kept, len(old.items)


def commands_match(part, run, start, part_base):
    """The number of the part's commands equal to those from start in run, and the packet count before
    the part there. WAIT_PACKETS counts packets from the start of a run, so it is compared from the
    part's own start."""
    run_base = None
    for offset, command in enumerate(part):
        if start + offset >= len(run.commands) - 1:
            return offset, run_base
        other = run.commands[start + offset]
        if command[0] != other[0]:
            return offset, run_base
        if command[0] == COMMAND_WAIT_PACKETS:
            if run_base is None:
                run_base = other[1] - (command[1] - part_base)
            if other[1] - run_base != command[1] - part_base:
                return offset, run_base
        elif command != other:
            return offset, run_base
    return len(part), run_base


def locate(part, part_base, runs):
    """The first (run, command index, packet base) where all of the part's commands stand, else the
    longest partial match, with the packet base None."""
    best = (None, 0, None, 0)
    for run in runs:
        for start in range(len(run.commands) - 1):
            if run.commands[start][0] != part[0][0]:
                continue
            matched, base = commands_match(part, run, start, part_base)
            if matched == len(part):
                return run, start, -1 if base is None else base
            if matched > best[3]:
                best = (run, start, None, matched)
    if best[0] is None:
        raise CompareError("not even its first command is in a HEAD run")
    run, start, _, matched = best
    raise CompareError("in no HEAD run: at most its first %d of %d commands, in %s from command %d"
                       % (matched, len(part), run.name, start))


def appended_part(change, base_commands, base_items):
    return change.commands[base_commands:-1], change.items[base_items:], change.packets_before(base_items)


def check_part(change, head, kept, runs):
    """Find release 1.4's appended part of a run in HEAD, in place or moved; return what was found
    and the commands and packet items that it holds in place."""
    part, items, part_base = appended_part(change, *kept)
    if not part:
        return "nothing appended", 0, 0
    words = sum(1 + len(command[2]) for command in part)
    size = "%d stimulus words, %d packets" % (words, sum(1 for item in items if item[0] != SKIP_MARK))
    if head.commands[kept[0]:kept[0] + len(part)] == part:
        compare_packets(change, items, head, head.items[kept[1]:], head.name + "'s appended part")
        return "appended part (%s) in place" % size, len(part), len(items)

    try:
        run, start, base = locate(part, part_base, runs)
    except CompareError as error:
        raise CompareError("appended part (%s) %s" % (size, error)) from None
    if base < 0:
        raise CompareError("appended part found in %s, but it waits for no packet, so its packets can't be placed"
                           % run.name)
    first = run.item_after_packets(base)
    shift = compare_packets(change, items, run, run.items[first:], run.name + " at command %d" % start)
    text = "appended part (%s) moved to %s at command %d of %d, packets from %d, sequence numbers %+d" % (
        size, run.name, start, len(run.commands), base, shift)
    return text, 0, 0


def summary(run, commands, items):
    added = len(run.commands) - 1 - commands
    packets = sum(1 for item in run.items[items:] if item[0] != SKIP_MARK)
    return "HEAD adds %d commands and %d packets, MODE %d, RESET %d in all" % (
        added, packets, run.count(COMMAND_MODE), run.count(COMMAND_RESET))


def run_names(folder):
    names = sorted(name[:-5] for name in os.listdir(folder) if name.endswith(".stim"))
    if not names:
        raise CompareError("no stimulus files in %s" % folder)
    return names


def compare(arguments):
    names = run_names(arguments.base)
    for folder in (arguments.change, arguments.head):
        if run_names(folder) != names:
            raise CompareError("%s holds runs %s, %s holds %s" % (folder, " ".join(run_names(folder)),
                                                                  arguments.base, " ".join(names)))
    base_id, change_id, head_id = arguments.ids
    head = {name: Run(arguments.head, name, "HEAD", head_id, arguments.flip) for name in names}
    runs = [head[name] for name in names]
    failures = 0
    for name in names:
        try:
            base = Run(arguments.base, name, "release 1.3", base_id)
            change = Run(arguments.change, name, "release 1.4", change_id)
            kept = prefix(base, change)
            prefix(base, head[name])
            result, commands, items = check_part(change, head[name], kept, runs)
        except (OSError, CompareError) as error:
            failures += 1
            print("%-20s FAIL  %s" % (name, error), flush=True)
            continue
        print("%-20s pass  1.3 prefix of 1.4 and of HEAD (%d commands, %d packets); %s; %s"
              % (name, kept[0], base.packets_before(kept[1]), result,
                 summary(head[name], kept[0] + commands, kept[1] + items)), flush=True)
    print("%d runs, %d failed" % (len(names), failures))
    return 1 if failures else 0


def find_runs(arguments):
    """Report where each run of one folder stands inside the runs of another."""
    runs = [Run(arguments.head, name, "HEAD", arguments.ids[2]) for name in run_names(arguments.head)]
    failures = 0
    for name in run_names(arguments.find):
        try:
            run = Run(arguments.find, name, arguments.find, arguments.ids[2])
            part = run.commands[:-1]
            host, start, base = locate(part, 0, runs)
            if base < 0:
                raise CompareError("found in %s, but it waits for no packet, so its packets can't be placed"
                                   % host.name)
            first = host.item_after_packets(base)
            compare_packets(run, run.items, host, host.items[first:first + len(run.items)], host.name)
        except (OSError, CompareError) as error:
            failures += 1
            print("%-20s FAIL  %s" % (name, error), flush=True)
            continue
        exact = "the whole run" if start == 0 and len(part) == len(host.commands) - 1 else \
            "commands %d to %d of %d" % (start, start + len(part) - 1, len(host.commands))
        print("%-20s pass  %d commands and %d packets equal to %s's %s"
              % (name, len(part), len(run.items), host.name, exact), flush=True)
    print("%d failed" % failures)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the bench vectors of release 1.3, release 1.4 and HEAD.")
    parser.add_argument("base", help="release 1.3's vector folder")
    parser.add_argument("change", nargs="?", help="release 1.4's patched vector folder")
    parser.add_argument("head", help="HEAD's vector folder")
    parser.add_argument("--ids", nargs=3, type=lambda text: int(text, 0), default=[BASE_ID, CHANGE_ID, BLOCK_ID],
                        metavar="ID", help="block ID of each release, as its read responses give it")
    parser.add_argument("--flip", metavar="RUN.stim", help="flip bit 0 of a word near the end of one HEAD file")
    parser.add_argument("--find", action="store_true",
                        help="report where each run of the first folder stands in the runs of HEAD's")
    arguments = parser.parse_args()
    try:
        if arguments.find:
            if arguments.change:
                parser.error("--find takes two folders")
            arguments.find = arguments.base
            return find_runs(arguments)
        if not arguments.change:
            parser.error("three folders are needed")
        return compare(arguments)
    except (OSError, CompareError) as error:
        print("compare_releases: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
