# Table reads and closed loss stretches in the run builder

import pytest

import vectors
from bench import READ_TURN, SKIP_MARK, TABLE_WORD, Ambiguous, Bench
from pce_model import ModelError, SHADOW_BASE, SINE_BASE, SPACING, WIDE
from signals import Stream, power_system

FAST_PERIOD = 6.944


def table_run(periods, address=SINE_BASE, table_reads=True):
    """Periods of 14 samples at 144 MHz, each with a 32-word read posted six frames in, inside a loss stretch."""
    bench = Bench("probe", wide_period=FAST_PERIOD, table_reads=table_reads)
    rate = 1e9 / (SPACING[WIDE] * FAST_PERIOD)
    bench.ready(0)
    vectors.load_table(bench)
    fundamental = rate / 14
    vectors.start_measurement(bench, WIDE, vectors.tuned_bank(WIDE, fundamental, 1.5e6, nominal=14, min_period=14,
                                                              rate=rate))
    stream = Stream(bench, power_system(fundamental, seed=41))
    vectors.boundary(stream)
    bench.allow_loss()
    for _ in range(periods):
        vectors.boundary(stream)
        stream.frames(6)
        bench.read(address, 32)
    vectors.boundary(stream)
    return bench, stream


def test_table_read_keeps_the_former_turn_unless_asked():
    bench = Bench("probe", wide_period=FAST_PERIOD)
    posted = bench.read(SINE_BASE, 32)
    assert posted.turn == READ_TURN
    assert posted.requests[0].fetch == (0.0, 0.0)


def test_table_read_adds_its_fetch_to_the_turn():
    bench = Bench("probe", wide_period=FAST_PERIOD, table_reads=True)
    posted = bench.read(SINE_BASE + 32, 32)
    fetch = (32 * TABLE_WORD[0] * FAST_PERIOD, 32 * TABLE_WORD[1] * FAST_PERIOD)
    assert posted.requests[0].fetch == pytest.approx(fetch)
    assert posted.turn == pytest.approx((READ_TURN[0] + fetch[0], READ_TURN[1] + fetch[1]))


def test_register_read_keeps_its_turn_with_table_reads():
    bench = Bench("probe", wide_period=FAST_PERIOD, table_reads=True)
    assert bench.read(SHADOW_BASE[WIDE], 32).turn == READ_TURN


def test_read_across_the_table_edge_is_refused():
    bench = Bench("probe", wide_period=FAST_PERIOD, table_reads=True)
    with pytest.raises(ModelError):
        bench.read(SINE_BASE - 4, 32)


def test_closed_stretch_compares_the_later_results():
    bench, stream = table_run(6)
    bench.settle()
    bench.close_loss()
    vectors.boundary(stream)
    bench.settle()
    bench.end()
    expected = bench.expected()
    later = bench.packets()[-1]
    length = len(later.words)
    assert bench.closed_loss.results == 7 and bench.closed_loss.reads == 6
    assert expected[-length - 2:] == [SKIP_MARK, 13] + later.words
    assert later.kind == "result" and later.words[2] >> 21 == 0


def test_stretch_closes_only_once_drained():
    bench, _ = table_run(6)
    with pytest.raises(Ambiguous):
        bench.close_loss()


def test_table_reads_stretch_the_drain():
    """The last table read may leave later than the last register read, so the run idles longer."""
    table, _ = table_run(6)
    register, _ = table_run(6, table_reads=False)
    assert table.loss.link_end > register.loss.link_end + 5 * 32 * TABLE_WORD[1] * FAST_PERIOD


def test_close_needs_a_stretch():
    bench = Bench("probe", wide_period=FAST_PERIOD, table_reads=True)
    with pytest.raises(ModelError):
        bench.close_loss()
