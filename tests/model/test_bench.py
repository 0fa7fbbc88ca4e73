# The run builder refuses runs whose outcome depends on timing

import pytest

import vectors
from bench import Ambiguous, Bench
from pce_model import ADDR_COMMIT, ADDR_ID, SHADOW_BASE, WIDE
from vectors import PASS_THROUGH, Pulses, bank, start_measurement


def measuring():
    bench = Bench("probe")
    bench.ready(0)
    bench.core.table = list(vectors.TABLE)
    start_measurement(bench, WIDE, bank(PASS_THROUGH, 1000, -1000, 1, 12, 12, 1000))
    pulses = Pulses(bench)
    pulses.low(5)
    pulses.intervals([12, 12])
    return bench, pulses


def test_commit_next_to_a_frame_is_refused():
    bench, pulses = measuring()
    bench.write(ADDR_COMMIT, 1)
    with pytest.raises(Ambiguous):
        pulses.frame()


def test_commit_in_a_pause_is_taken():
    bench, pulses = measuring()
    bench.idle(100)
    bench.write(ADDR_COMMIT, 1)
    bench.read(ADDR_ID)
    bench.wait_response()
    pulses.intervals([12, 12, 12])
    bench.end()


def test_read_at_a_boundary_is_refused():
    bench, pulses = measuring()
    pulses.low(11)
    with pytest.raises(Ambiguous):
        bench.read(SHADOW_BASE[WIDE], 12)
        pulses.frame(high=True)
        pulses.low(2)
        bench.end()


def test_stall_with_a_packet_on_the_link_is_refused():
    bench, pulses = measuring()
    pulses.low(2)
    with pytest.raises(Ambiguous):
        bench.ready(2)


def test_frame_soon_after_a_switch_is_refused():
    bench, pulses = measuring()
    bench.set_mode(1)
    bench.idle(20)
    with pytest.raises(Ambiguous):
        pulses.frame()


def test_changing_write_at_a_fabric_reset_is_refused():
    bench, pulses = measuring()
    bench.settle()
    bench.write(SHADOW_BASE[WIDE], [5, 6, 7])
    bench.idle(8)
    with pytest.raises(Ambiguous):
        bench.reset(core=False, fabric=True)


def test_packet_count_after_a_skip_is_refused():
    bench, pulses = measuring()
    pulses.low(8)
    bench.reset(core=True)
    bench.read(ADDR_ID)
    with pytest.raises(Ambiguous):
        bench.wait_response()


def test_stalled_queue_keeps_six_packets():
    """256 entries hold six packets of 38; the other four of ten are lost."""
    bench, pulses = measuring()
    pulses.low(2)
    bench.settle()
    bench.ready(2)
    pulses.intervals([12] * 10)
    pulses.low(4)
    assert bench.core.lost == 4
    stalled = [item for item in bench.items if item.kind == "result" and not item.done]
    assert [item.header & 0xFFFF for item in stalled] == [1, 2, 3, 4, 5, 6]
