# Registers and packet layout of the model

import pce_model
from pce_model import ADDR_COMMIT, ADDR_CONTROL, SHADOW_BASE, WIDE
from conftest import load_case
from test_periods import samples, start

PACKETS = load_case("packets.toml")


def test_result_packet_layout():
    scenario = load_case("periods.toml")["scenario"][0]
    core, sent = start(WIDE, scenario["bank"])
    for raw in range(scenario["frames"]):
        core.present(samples(raw, scenario["high"]), 0, None)
    case = PACKETS["result"]
    words = sent[0]
    assert len(words) == 76
    assert words[0] == case["header"]
    assert words[1] == case["length_word"]
    assert words[2] == case["reference_word"]
    assert words[75] == case["trailer"]


def test_reset_values_read_back():
    case = PACKETS["read_reset"]
    core = pce_model.Core(WIDE)
    assert core.read_response(case["address"], case["count"]) == case["words"]


def test_bank_fields_and_limits():
    case = PACKETS["bank"]
    core = pce_model.Core(WIDE)
    for offset, value in enumerate(case["written"]):
        core.write(case["address"] + offset, value)
    assert [core.read(case["address"] + offset) for offset in range(12)] == case["read"]
    core.write(ADDR_COMMIT, 1)
    settings = pce_model.Settings(core.active[WIDE], WIDE)
    limits = PACKETS["bank_limits"]
    assert settings.delay == limits["delay"]
    assert settings.min_period == limits["min_period"]
    assert settings.max_period == limits["max_period"]
    assert settings.sync == limits["sync"]


def test_read_only_registers_ignore_writes():
    core = pce_model.Core(WIDE)
    for address in (0x0000, 0x0002, 0x0003, 0x0005, 0x0008, 0x0030, 0x0040):
        core.write(address, 0xFFFFFFFF)
    assert core.read(0x0000) == 0x50434520
    assert core.read(0x0002) == 0
    assert core.read(0x0005) == 0
    assert core.read(0x0030) == 0
    assert core.read(0x0047) == 1


def test_spacing_count_write_clears():
    core = pce_model.Core(WIDE)
    core.spacing_count = 0xFFFF
    core.write(0x0004, 7)
    core.write(0x0006, 7)
    assert core.read(0x0005) == 0xFFFF
    core.write(0x0005, 0x1234)
    assert core.read(0x0005) == 0
    assert core.read(0x0004) == 7


def test_lost_packets_are_counted():
    case = PACKETS["lost"]
    bank = {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 6, "MAX_PERIOD": 100}
    core, sent = start(WIDE, bank)
    refusals = [case["refused"]]

    def enqueue(words):
        if refusals[0]:
            refusals[0] -= 1
            return False
        sent.append(words)
        return True

    core.enqueue = enqueue
    for raw in range(48):
        core.present(samples(raw, [6, 16, 26, 36, 46]), 0, None)
    assert len(sent) == 1
    assert sent[0][0] == case["header"]
    assert sent[0][2] & 0xFFE00000 == case["reference_word_high"]


def test_lost_count_saturates():
    core = pce_model.Core(WIDE)
    core.lost = 2046
    core.note_lost()
    core.note_lost()
    assert core.lost == 2047


def test_core_reset_keeps_the_sine_table():
    core = pce_model.Core(WIDE)
    core.write(0x1005, 0x12345678)
    core.write(ADDR_CONTROL, 1)
    core.write(SHADOW_BASE[WIDE], 7)
    core.core_reset()
    assert core.read(0x1005) == 0x12345678
    assert core.read(ADDR_CONTROL) == 0
    assert core.read(SHADOW_BASE[WIDE]) == 0
