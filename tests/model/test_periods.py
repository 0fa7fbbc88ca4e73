# Period rules of the model against scenarios worked by hand

import pytest

import pce_model
from pce_model import ADDR_COMMIT, ADDR_CONTROL, ADDR_SPACING_COUNT, PREC, SHADOW_BASE, WIDE
from conftest import load_case

PERIODS = load_case("periods.toml")
MODES = {"WIDE": WIDE, "PREC": PREC}
PASS_THROUGH = {"B0": 65536}


def start(mode, bank, table=None):
    core = pce_model.Core(mode)
    core.table = list(table) if table is not None else [0] * 512
    sent = []
    core.enqueue = lambda words: sent.append(words) or True
    for name, value in dict(PASS_THROUGH, HYST_HIGH=100, HYST_LOW=-100, **bank).items():
        core.write(SHADOW_BASE[mode] + pce_model.BANK_OFFSET[name], value & 0xFFFFFFFF)
    core.write(ADDR_COMMIT, 1 << mode)
    core.write(ADDR_CONTROL, 1)
    return core, sent


def samples(raw, high, v1=0, i1=0):
    return [200 if raw in high else -200, v1, 0, 0, raw, i1, 0, 0]


def decode(words):
    header = words[0]
    total = lambda low, high: pce_model.to_signed(high << 32 | low, 56)
    return {
        "sequence": header & 0xFFFF,
        "spacing": bool(header >> 27 & 1),
        "timeout": bool(header >> 26 & 1),
        "discontinuity": bool(header >> 25 & 1),
        "mode": header >> 24 & 1,
        "length": words[1] & 0x1FFFFF,
        "overrange": words[1] >> 24,
        "reference": words[2] & 0x1FFFFF,
        "lost": words[2] >> 21,
        "sum_v0": total(words[3], words[4]),
        "sum_i0": total(words[5], words[6]),
        "sums": [total(words[3 + 2 * a], words[4 + 2 * a]) for a in range(36)],
    }


@pytest.mark.parametrize("scenario", PERIODS["scenario"], ids=lambda scenario: scenario["name"])
def test_period_scenario(scenario):
    mode = MODES[scenario["mode"]]
    core, sent = start(mode, scenario["bank"])
    for raw in range(scenario["frames"]):
        assert core.present(samples(raw, scenario["high"]), 0, None)
    reports = [decode(words) for words in sent]
    assert len(reports) == len(scenario["reports"])
    for report, expected in zip(reports, scenario["reports"]):
        assert report["mode"] == mode
        for key, value in expected.items():
            assert report[key] == value, key
    assert not core.ambiguities


def test_dft_sums_follow_the_table_index():
    case = PERIODS["dft"]
    table = [((64 * k) & 0xFFFF) << 16 | ((-64 * k) & 0xFFFF) for k in range(512)]
    core, sent = start(WIDE, case["bank"], table)
    for raw in range(case["frames"]):
        core.present(samples(raw, case["high"], v1=case["v1"], i1=case["i1"]), 0, None)
    assert len(sent) == 1
    sums = decode(sent[0])["sums"]
    pair = 1
    assert sums[9 * pair + 5] == case["v1_sine"]
    assert sums[9 * pair + 6] == case["v1_cosine"]
    assert sums[9 * pair + 7] == case["i1_sine"]
    assert sums[9 * pair + 8] == case["i1_cosine"]


def test_spacing_flag_and_count():
    case = PERIODS["spacing"]
    core, sent = start(WIDE, case["bank"])
    raw = 0
    for gap, flags in zip(case["gaps"], case["flags"]):
        if core.present(samples(raw, case["high"]), flags, gap):
            raw += 1
    assert core.read(ADDR_SPACING_COUNT) == case["spacing_count"]
    reports = [decode(words) for words in sent]
    assert len(reports) == len(case["reports"])
    for report, expected in zip(reports, case["reports"]):
        for key, value in expected.items():
            assert report[key] == value, key


def test_full_scale_period():
    case = load_case("full_scale.toml")["period"]
    core, sent = start(WIDE, {"DELAY": 1, "NOMINAL": 50, "MAX_PERIOD": case["samples"]},
                       [case["table_word"]] * 512)
    for _ in range(2 * case["samples"] + 2):
        core.present([case["value"]] * 8, 0, None)
    assert len(sent) == 1
    words = sent[0]
    assert words[3:5] == [case["sample_low"], case["sample_high"]]
    assert words[7:9] == [case["square_low"], case["square_high"]]
    assert words[11:13] == [case["square_low"], case["square_high"]]
    for kind in range(5, 9):
        assert words[3 + 2 * kind:5 + 2 * kind] == [case["table_low"], case["table_high"]]


def test_restart_by_commit_clears_the_period():
    bank = {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 6, "MAX_PERIOD": 100}
    high = [6, 16, 26, 36]
    core, sent = start(WIDE, bank)
    for raw in range(20):
        core.present(samples(raw, high), 0, None)
    core.write(ADDR_COMMIT, 1)
    for raw in range(20, 40):
        core.present(samples(raw, high), 0, None)

    # After the restart at raw 20, new sample 0 is raw 20, the crossing at
    # raw 26 clears the restart period, and 36 closes the first report.
    reports = [decode(words) for words in sent]
    assert [report["sequence"] for report in reports] == [0, 1]
    assert reports[0]["length"] == 10
    assert reports[1]["discontinuity"] and reports[1]["length"] == 10 and reports[1]["reference"] == 10


def test_commit_of_the_other_bank_does_not_restart():
    bank = {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 6, "MAX_PERIOD": 100}
    high = [6, 16, 26, 36]
    core, sent = start(WIDE, bank)
    for raw in range(20):
        core.present(samples(raw, high), 0, None)
    core.write(ADDR_COMMIT, 2)
    for raw in range(20, 40):
        core.present(samples(raw, high), 0, None)
    assert [decode(words)["discontinuity"] for words in sent] == [True, False, False]


def test_run_low_forms_no_packet():
    bank = {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 6, "MAX_PERIOD": 100}
    core, sent = start(WIDE, bank)
    core.write(ADDR_CONTROL, 0)
    for raw in range(40):
        core.present(samples(raw, [6, 16, 26, 36]), 0, None)
    assert sent == []
