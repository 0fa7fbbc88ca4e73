# Test vector files

import argparse
import os
import time

from bench import (
    HEADER_LINE, SKIP_MARK, COMMAND_END, COMMAND_FRAME, COMMAND_IDLE, COMMAND_MODE,
    COMMAND_PACKET, COMMAND_READY, COMMAND_RESET, COMMAND_TEST, COMMAND_WAIT_LINK, COMMAND_WAIT_PACKETS,
)

DATA_WORDS = {COMMAND_END: 0, COMMAND_FRAME: 5, COMMAND_WAIT_LINK: 0, COMMAND_WAIT_PACKETS: 0,
              COMMAND_MODE: 0, COMMAND_IDLE: 0, COMMAND_READY: 0, COMMAND_RESET: 0, COMMAND_TEST: 0}


class FormatError(Exception):
    pass


def store(outputs, directory, check):
    """Write the generated files, or compare them with those on disk; return the exit status."""
    if check:
        failures = 0
        for name, text in sorted(outputs.items()):
            path = os.path.join(directory, name)
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            print("%-28s %s" % (name, "same" if same else "DIFFERS"))
            failures += not same
        print("%d files checked, %d differ" % (len(outputs), failures))
        return 1 if failures else 0

    os.makedirs(directory, exist_ok=True)
    for name, text in sorted(outputs.items()):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    print("%d files written" % len(outputs))
    return 0


def render(words, header=HEADER_LINE):
    return header + "\n" + "".join("%08x\n" % word for word in words)


def build_runs(builds, header, selected=None):
    """Build the named runs, print what each holds, and return their rendered files."""
    outputs = {}
    for build in builds:
        if selected and build.__name__ not in selected:
            continue
        began = time.time()
        print("building %s" % build.__name__, flush=True)
        bench = build()
        commands = check_stimulus(bench.stim)
        expected = bench.expected()
        check_expected(expected)
        packets = bench.packets()
        results = sum(1 for item in packets if item.kind == "result")
        fewest, most = bench.lost_bounds()
        lost = "%d" % fewest if fewest == most else "%d to %d" % (fewest, most)
        print("  %s: %d frames, %d packets (%d results), %s lost, %d mode switches, %d stimulus words, "
              "about %.0f core cycles in %.0f us, built in %.1f s"
              % (bench.description, bench.frames, len(packets), results, lost,
                 commands.get(COMMAND_MODE, 0), len(bench.stim), bench.cycles_run, bench.elapsed / 1000,
                 time.time() - began), flush=True)
        if bench.loss is not None:
            print("  loss stretch: %d results and %d read responses in a skip region, %d results certainly kept"
                  % (bench.loss.results, bench.loss.reads, bench.loss.kept), flush=True)
        if bench.closed_loss is not None:
            print("  closed stretch: %d results and %d read responses in a skip region, none lost by the claim "
                  "that the later results check" % (bench.closed_loss.results, bench.closed_loss.reads), flush=True)
        outputs[bench.name + ".stim"] = render(bench.stim, header)
        outputs[bench.name + ".expect"] = render(expected, header)
    return outputs


def bound(build, **options):
    """A run's build with its keyword arguments fixed, under the run's own name."""
    def run():
        return build(**options)
    run.__name__ = build.__name__
    return run


def run_command(description, builds, directory, header, arguments=None):
    """Write or check the vector files of the given runs; return the exit status."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--check", action="store_true", help="compare the vectors on disk with a fresh generation")
    parser.add_argument("--directory", default=directory, help="another folder of vectors than the runs' own")
    parser.add_argument("runs", nargs="*", help="runs to generate, all by default")
    arguments = parser.parse_args(arguments)
    unknown = set(arguments.runs) - {build.__name__ for build in builds}
    if unknown:
        parser.error("unknown runs: %s" % ", ".join(sorted(unknown)))
    return store(build_runs(builds, header, arguments.runs), arguments.directory, arguments.check)


def parse(text, header=HEADER_LINE):
    lines = text.splitlines()
    if not lines or lines[0] != header:
        raise FormatError("first line is not the generated-file comment")
    words = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != 8:
            raise FormatError("line %d is not one 32-bit word" % number)
        try:
            words.append(int(line, 16))
        except ValueError:
            raise FormatError("line %d is not hexadecimal" % number) from None
    return words


def check_stimulus(words):
    """Walk the commands; return their count by operation."""
    counts = {}
    index = 0
    while True:
        if index >= len(words):
            raise FormatError("stimulus has no END")
        operation = words[index] >> 24
        argument = words[index] & 0xFFFFFF
        if operation == COMMAND_PACKET:
            length = argument
            if length == 0:
                raise FormatError("empty configuration packet at word %d" % index)
        elif operation in DATA_WORDS:
            length = DATA_WORDS[operation]
        else:
            raise FormatError("unknown command %02x at word %d" % (operation, index))
        if operation == COMMAND_MODE and argument > 1:
            raise FormatError("MODE %d at word %d" % (argument, index))
        if operation == COMMAND_TEST and argument > 1:
            raise FormatError("TEST %d at word %d" % (argument, index))
        if operation == COMMAND_READY and argument > 3:
            raise FormatError("READY %d at word %d" % (argument, index))
        if operation == COMMAND_RESET and not argument & 3:
            raise FormatError("RESET of no domain at word %d" % index)
        if index + 1 + length > len(words):
            raise FormatError("command at the end is cut short")
        if operation == COMMAND_FRAME and words[index + 5] >> 24:
            raise FormatError("frame bits above 151 at word %d" % index)
        counts[operation] = counts.get(operation, 0) + 1
        index += 1 + length
        if operation == COMMAND_END:
            if index != len(words):
                raise FormatError("words after END")
            return counts


def check_expected(words):
    """Walk the packets; return the number of packets and skip regions."""
    packets = 0
    skips = 0
    index = 0
    while index < len(words):
        header = words[index]
        if header == SKIP_MARK:
            if index + 1 >= len(words):
                raise FormatError("skip mark without a count")
            skips += 1
            index += 2
            continue
        kind = header >> 28
        length = (header >> 16) & 0xFF
        if kind == 1 and length != 76:
            raise FormatError("result packet of %d words at word %d" % (length, index))
        if kind == 2 and not 3 <= length <= 34:
            raise FormatError("read response of %d words at word %d" % (length, index))
        if kind not in (1, 2):
            raise FormatError("packet type %d at word %d" % (kind, index))
        if kind == 2 and header & 0x0F000000:
            raise FormatError("flags set in a read response at word %d" % index)
        end = index + length
        if end > len(words):
            raise FormatError("packet at word %d is cut short" % index)
        if words[end - 1] != header & 0xFFFF:
            raise FormatError("trailer of the packet at word %d does not match" % index)
        packets += 1
        index = end
    return packets, skips
