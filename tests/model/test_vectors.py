# Test vectors on disk

import os

import pytest

import vectors
from bench import COMMAND_FRAME
from vector_format import FormatError, check_expected, check_stimulus, parse, render

NAMES = [build.__name__ for build in vectors.RUNS]


def read_words(name):
    with open(os.path.join(vectors.VECTOR_DIR, name)) as handle:
        return parse(handle.read())


def test_vectors_are_current():
    assert vectors.main(["--check"]) == 0


def test_at_most_twelve_runs():
    assert len(NAMES) <= 12
    assert len(set(NAMES)) == len(NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_stimulus_file(name):
    counts = check_stimulus(read_words(name + ".stim"))
    assert counts.get(COMMAND_FRAME, 0) > 0 or name == "reset_handshake"


@pytest.mark.parametrize("name", NAMES)
def test_expected_file(name):
    packets, skips = check_expected(read_words(name + ".expect"))
    assert packets > 0
    if name.startswith("resets_"):
        assert skips > 0


def test_check_reports_a_changed_file(tmp_path):
    assert vectors.main(["--directory", str(tmp_path), "limits"]) == 0
    path = tmp_path / "limits.expect"
    lines = path.read_text().splitlines()
    lines[5] = "%08x" % (int(lines[5], 16) ^ 1)
    path.write_text("\n".join(lines) + "\n")
    assert vectors.main(["--check", "--directory", str(tmp_path), "limits"]) == 1


def test_format_checks_refuse_bad_files():
    with pytest.raises(FormatError):
        parse("00000000\n")
    with pytest.raises(FormatError):
        check_stimulus([0x01000000, 1, 2, 3])
    with pytest.raises(FormatError):
        check_stimulus([0x06000010])
    with pytest.raises(FormatError):
        check_stimulus([0x0A000000, 0x00000000])
    with pytest.raises(FormatError):
        check_stimulus([0x09000002, 0x00000000])
    with pytest.raises(FormatError):
        check_expected([0x20030000, 0x50434501])
    with pytest.raises(FormatError):
        check_expected([0x20030000, 0x50434501, 0x00000001])
    with pytest.raises(FormatError):
        check_expected([0x104B0000] + [0] * 74)
    assert check_expected([0x20030004, 0x00000400, 0x00000004, 0xFFFFFFFF, 1]) == (1, 1)
    assert parse(render([1, 2])) == [1, 2]
