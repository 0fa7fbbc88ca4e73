# The run builder at the 144 MHz grade

import pytest

import vectors
from bench import Ambiguous, Bench
from pce_model import SINE_BASE, SPACING, WIDE
from signals import Stream, power_system

FAST_PERIOD = 6.944


def reads_at_twelve(wide_period, periods):
    """Periods of 12 samples, each with a 32-word read posted six frames in."""
    bench = Bench("probe", wide_period=wide_period)
    rate = 1e9 / (SPACING[WIDE] * bench.clock_period[WIDE])
    bench.ready(0)
    vectors.load_table(bench)
    fundamental = rate / 12
    vectors.start_measurement(bench, WIDE, vectors.tuned_bank(WIDE, fundamental, 1.5e6, nominal=12, min_period=12,
                                                              rate=rate))
    stream = Stream(bench, power_system(fundamental, seed=41))
    for index in range(periods):
        vectors.boundary(stream)
        stream.frames(6)
        bench.read(SINE_BASE + 32 * (index % 16), 32)
    vectors.boundary(stream)
    bench.end()
    return bench


def test_default_grade_is_120_mhz():
    bench = Bench("probe")
    bench.idle(12)
    assert bench.elapsed == pytest.approx(100.0)


def test_fast_grade_counts_its_own_cycles():
    bench = Bench("probe", wide_period=FAST_PERIOD)
    bench.idle(12)
    assert bench.elapsed == pytest.approx(12 * FAST_PERIOD)
    assert bench.period == FAST_PERIOD


def test_twelve_samples_with_reads_hold_at_120_mhz():
    bench = reads_at_twelve(1000.0 / 120.0, 30)
    assert bench.core.lost == 0


def test_twelve_samples_with_reads_are_refused_at_144_mhz():
    """The link falls behind by about 0.1 us a period, and the builder cannot say which packet is lost first."""
    with pytest.raises(Ambiguous):
        reads_at_twelve(FAST_PERIOD, 30)
