# pce and pce_long in the model

import pytest

import pce_model
from pce_model import ADDR_COMMIT, ADDR_CONTROL, ADDR_ID, BANK_OFFSET, PCE, PCE_LONG, SHADOW_BASE, WIDE
from test_periods import decode, samples

DELAY = SHADOW_BASE[WIDE] + BANK_OFFSET["DELAY"]

# y[n] = y[n-1] + (x[n] - y[n-1]) / 16384, whose phase delay passes 960 samples below about 2.5 kHz in WIDE
ONE_POLE = (4, 0, 0, 4 - 65536, 0)


def measuring(variant, delay):
    core = pce_model.Core(WIDE, variant)
    core.table = [0] * 512
    sent = []
    core.enqueue = lambda words: sent.append(words) or True
    bank = {"B0": 65536, "HYST_HIGH": 100, "HYST_LOW": -100, "DELAY": delay, "NOMINAL": 20, "MIN_PERIOD": 6,
            "MAX_PERIOD": 5000}
    for name, value in bank.items():
        core.write(SHADOW_BASE[WIDE] + BANK_OFFSET[name], value & 0xFFFFFFFF)
    core.write(ADDR_COMMIT, 1)
    core.write(ADDR_CONTROL, 1)
    return core, sent


def test_ids():
    assert pce_model.Core(WIDE).read(ADDR_ID) == 0x50434520
    assert pce_model.Core(WIDE, PCE_LONG).read(ADDR_ID) == 0x50434C01


@pytest.mark.parametrize("variant, written, read", [
    (PCE, 0xFFFFFE00, 0x000),
    (PCE_LONG, 0xFFFFFE00, 0x200),
    (PCE, 1023, 511),
    (PCE_LONG, 1023, 1023),
    (PCE_LONG, 0xFFFFFC00, 0),
])
def test_delay_field_width(variant, written, read):
    core = pce_model.Core(WIDE, variant)
    core.write(DELAY, written)
    core.write(ADDR_COMMIT, 1)
    assert core.read(DELAY) == read
    assert core.read(DELAY + 0x20) == read


@pytest.mark.parametrize("variant, written, delay", [
    (PCE, 0, 1),
    (PCE, 480, 480),
    (PCE, 511, 480),
    (PCE_LONG, 0, 1),
    (PCE_LONG, 511, 511),
    (PCE_LONG, 960, 960),
    (PCE_LONG, 961, 960),
    (PCE_LONG, 1023, 960),
])
def test_delay_limit(variant, written, delay):
    core, _ = measuring(variant, written)
    assert core.context["settings"].delay == delay


@pytest.mark.parametrize("variant, written, delay", [
    (PCE, 511, 480),
    (PCE_LONG, 511, 511),
    (PCE_LONG, 961, 960),
    (PCE_LONG, 1023, 960),
])
def test_periods_start_d_frames_back(variant, written, delay):
    """Crossings at raw samples D + 10, D + 30 and D + 50 report the raw samples 11 to 30 and 31 to 50,
    which the delay line of the variant holds."""
    core, sent = measuring(variant, written)
    high = [delay + 10, delay + 30, delay + 50]
    for raw in range(delay + 52):
        core.present(samples(raw, high), 0, None)
    reports = [decode(words) for words in sent]
    assert [report["length"] for report in reports] == [20, 20]
    assert [report["sum_i0"] for report in reports] == [sum(range(11, 31)), sum(range(31, 51))]


def test_delay_calculation_clamps_at_each_maximum():
    rate = 10e6
    assert 960 < pce_model.phase_delay(ONE_POLE, 1500.0, rate)
    assert pce_model.delay_for(ONE_POLE, 1500.0, rate) == 480
    assert pce_model.delay_for(ONE_POLE, 1500.0, rate, PCE_LONG) == 960
    assert 700 < pce_model.phase_delay(ONE_POLE, 3000.0, rate) < 959
    assert pce_model.delay_for(ONE_POLE, 3000.0, rate, PCE) == 480
    delay = pce_model.delay_for(ONE_POLE, 3000.0, rate, PCE_LONG)
    assert delay == round(pce_model.phase_delay(ONE_POLE, 3000.0, rate)) + 1


def test_delay_line_slots():
    assert len(pce_model.Core(WIDE).slots) == 512
    assert len(pce_model.Core(WIDE, PCE_LONG).slots) == 1024
