# The run builder at the 144 MHz grade

import pytest

import vectors
from bench import SKIP_MARK, Ambiguous, Bench
from pce_model import ADDR_CONTROL, ADDR_STATUS, ModelError, SHADOW_BASE, SINE_BASE, SPACING, WIDE
from signals import Stream, power_system

FAST_PERIOD = 6.944


def reads_at_twelve(wide_period, periods, opening=None, address=None, drain=True):
    """Periods of 12 samples, each with a 32-word read posted six frames in. A loss stretch opens
    before period opening, and the run drains the link and ends unless drain is false."""
    bench = Bench("probe", wide_period=wide_period)
    rate = 1e9 / (SPACING[WIDE] * bench.clock_period[WIDE])
    bench.ready(0)
    vectors.load_table(bench)
    fundamental = rate / 12
    vectors.start_measurement(bench, WIDE, vectors.tuned_bank(WIDE, fundamental, 1.5e6, nominal=12, min_period=12,
                                                              rate=rate))
    stream = Stream(bench, power_system(fundamental, seed=41))
    for index in range(periods):
        if index == opening:
            bench.allow_loss()
        vectors.boundary(stream)
        stream.frames(6)
        bench.read(SINE_BASE + 32 * (index % 16) if address is None else address, 32)
    vectors.boundary(stream)
    if not drain:
        return bench
    if opening is not None:
        bench.settle()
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


def test_loss_stretch_holds_every_later_packet_in_one_skip_region():
    bench = reads_at_twelve(FAST_PERIOD, 60, opening=8, address=SHADOW_BASE[WIDE])
    stretch = bench.loss
    assert stretch.results == 53 and stretch.reads == 52
    assert bench.expected()[-2:] == [SKIP_MARK, stretch.results + stretch.reads]
    assert bench.core.lost == 0
    fewest, most = bench.lost_bounds()
    assert fewest == 0 and most == stretch.results - stretch.kept
    assert 0 < stretch.kept < stretch.results


def test_loss_stretch_leaves_the_run_before_it_as_it_was():
    plain = reads_at_twelve(1000.0 / 120.0, 12)
    stretched = reads_at_twelve(1000.0 / 120.0, 12, opening=12)
    count = len(plain.expected())
    assert stretched.expected()[:count] == plain.expected()
    assert stretched.stim[:len(plain.stim) - 1] == plain.stim[:-1]


def test_loss_stretch_needs_a_drained_link_at_the_end():
    bench = reads_at_twelve(FAST_PERIOD, 20, opening=8, address=SHADOW_BASE[WIDE], drain=False)
    with pytest.raises(Ambiguous):
        bench.end()


@pytest.mark.parametrize("action", [
    lambda bench: bench.write(ADDR_CONTROL, 1),
    lambda bench: bench.read(ADDR_STATUS),
    lambda bench: bench.reset(core=True),
    lambda bench: bench.wait_link(),
    lambda bench: bench.ready(2),
    lambda bench: bench.allow_loss(),
])
def test_loss_stretch_refuses_what_it_cannot_time(action):
    bench = reads_at_twelve(FAST_PERIOD, 20, opening=8, address=SHADOW_BASE[WIDE], drain=False)
    with pytest.raises(ModelError):
        action(bench)
