#!/usr/bin/env python3
"""Vector prefix check"""

import argparse
import os
import sys

BASE_ID = 0x50434501
CHANGE_ID = 0x50434502
ADDR_ID = 0x0000
COMMAND_END = 0x00000000
SKIP_MARK = 0xFFFFFFFF
TYPE_READ = 2


class PrefixError(Exception):
    pass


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
                raise PrefixError("%s line %d is not a hexadecimal word" % (path, number)) from None
    return words


def id_positions(words):
    """Positions of ID data words in the read responses of an expected file."""
    positions = set()
    index = 0
    while index < len(words):
        header = words[index]
        if header == SKIP_MARK:
            index += 2
            continue
        length = (header >> 16) & 0xFF
        if length < 2:
            raise PrefixError("word %d is not a packet header: %08x" % (index, header))
        if header >> 28 == TYPE_READ:
            start = header & 0xFFFF
            for offset in range(length - 2):
                if start + offset == ADDR_ID:
                    positions.add(index + 1 + offset)
        index += length
    return positions


def check_stimulus(base, changed):
    if not base or base[-1] != COMMAND_END:
        raise PrefixError("base stimulus does not end with END")
    kept = len(base) - 1
    if changed[:kept] != base[:kept]:
        first = next(index for index in range(kept) if index >= len(changed) or changed[index] != base[index])
        raise PrefixError("stimulus word %d differs" % first)
    if len(changed) <= kept or changed[-1] != COMMAND_END:
        raise PrefixError("changed stimulus does not end with END")
    return kept, len(changed) - 1 - kept


def check_expected(base, changed):
    if len(changed) < len(base):
        raise PrefixError("changed expected file is shorter than the base (%d < %d words)" % (len(changed), len(base)))
    ids = id_positions(base)
    changed_ids = 0
    for index, word in enumerate(base):
        seen = changed[index]
        if seen == word:
            continue
        if index in ids and word == BASE_ID and seen == CHANGE_ID:
            changed_ids += 1
            continue
        raise PrefixError("expected word %d is %08x, base has %08x" % (index, seen, word))
    return changed_ids, len(changed) - len(base)


def main():
    parser = argparse.ArgumentParser(description="Check that each base run is the prefix of the changed run.")
    parser.add_argument("base", help="folder of the base vectors")
    parser.add_argument("changed", help="folder of the regenerated vectors")
    arguments = parser.parse_args()

    names = sorted(name[:-5] for name in os.listdir(arguments.base) if name.endswith(".stim"))
    if not names:
        print("no stimulus files in %s" % arguments.base)
        return 1
    failures = 0
    for name in names:
        try:
            stimulus = [read_words(os.path.join(folder, name + ".stim")) for folder in (arguments.base, arguments.changed)]
            expected = [read_words(os.path.join(folder, name + ".expect")) for folder in (arguments.base, arguments.changed)]
            kept, added = check_stimulus(*stimulus)
            changed_ids, appended = check_expected(*expected)
        except (OSError, PrefixError) as error:
            failures += 1
            print("%-20s FAIL  %s" % (name, error))
            continue
        print("%-20s pass  %d stimulus words kept, %d added; %d expected words kept (%d ID), %d added"
              % (name, kept, added, len(expected[0]), changed_ids, appended))
    print("%d passed, %d failed" % (len(names) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
