# Exact arithmetic of the model

import pytest

import pce_model
from conftest import load_case

SINE = load_case("sine_table.toml")["entry"]
ROUNDING = load_case("rounding.toml")
FULL_SCALE = load_case("full_scale.toml")
BIQUAD = load_case("biquad.toml")["case"]


@pytest.mark.parametrize("entry", SINE, ids=lambda entry: "k%d" % entry["k"])
def test_sine_table_entry(entry):
    assert pce_model.table_sine(entry["k"]) == entry["sine"]
    assert pce_model.table_cosine(entry["k"]) == entry["cosine"]
    if "word" in entry:
        assert pce_model.sine_word(entry["k"]) == entry["word"]


def test_sine_table_is_complete():
    table = pce_model.sine_table()
    assert len(table) == 512
    assert table[128] == 0x7FFF0000
    assert table[0] == 0x00007FFF


@pytest.mark.parametrize("case", ROUNDING["product"], ids=lambda case: "%d*%d" % (case["sample"], case["table"]))
def test_dft_product(case):
    assert pce_model.dft_product(case["sample"], case["table"]) == case["result"]


@pytest.mark.parametrize("case", ROUNDING["index"], ids=lambda case: "n%d_L%d" % (case["n"], case["reference"]))
def test_table_index(case):
    assert pce_model.table_index(case["n"], case["reference"]) == case["result"]


def test_round_half_even_takes_fractions():
    from fractions import Fraction
    assert pce_model.round_half_even(Fraction(5, 2)) == 2
    assert pce_model.round_half_even(Fraction(-7, 2)) == -4
    assert pce_model.round_half_even(Fraction(7, 3)) == 2


@pytest.mark.parametrize("case", FULL_SCALE["sum"], ids=lambda case: case["kind"])
def test_full_scale_sum_words(case):
    assert pce_model.sum_words(case["total"]) == (case["low"], case["high"])


def test_sum_beyond_56_bits_is_refused():
    with pytest.raises(pce_model.ModelError):
        pce_model.sum_words(FULL_SCALE["overflow"]["total"])
    with pytest.raises(pce_model.ModelError):
        pce_model.sum_words(-FULL_SCALE["overflow"]["total"] - 1)


@pytest.mark.parametrize("case", BIQUAD, ids=lambda case: case["name"])
def test_biquad_steps(case):
    biquad = pce_model.Biquad(*case["coefficients"])
    assert [biquad.step(x) for x in case["inputs"]] == case["outputs"]


def test_butterworth_fits_the_registers():
    coefficients = pce_model.butterworth_lowpass(400e3, 10e6)
    assert all(-(2**17) <= value < 2**17 for value in coefficients)
    assert coefficients[0] == coefficients[2]
    assert sum(coefficients[:3]) == 65536 + coefficients[3] + coefficients[4]


def test_delay_of_pass_through_filter_is_one():
    assert pce_model.delay_for((65536, 0, 0, 0, 0), 200e3, 10e6) == 1


def test_delay_of_pure_delay_filter():
    assert pce_model.delay_for((0, 0, 65536, 0, 0), 200e3, 10e6) == 3
