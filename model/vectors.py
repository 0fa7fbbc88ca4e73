# Test vectors for the pce testbench

import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bench import HEADER_LINE, Bench  # noqa: E402
from pce_model import (  # noqa: E402
    ACTIVE_BASE, ADDR_COMMIT, ADDR_CONTROL, ADDR_ID, ADDR_RANGE_HOLD, ADDR_SPACING_COUNT, ADDR_STATUS,
    BANK_OFFSET, LENGTH_LIMIT, PCE, PREC, SAMPLE_MAX, SAMPLE_MIN, SHADOW_BASE, SINE_BASE, TABLE_WORDS, WIDE,
    butterworth_lowpass, delay_for, sine_table,
)
from signals import Stream, power_system  # noqa: E402
from vector_format import run_command  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTOR_DIR = os.path.join(ROOT, "tb", "vectors")
RATE = {WIDE: 10e6, PREC: 81.92e6 / 40}
DELAY = BANK_OFFSET["DELAY"]
TABLE = sine_table()


# configuration steps

def bank(coefficients, high, low, delay, nominal, min_period, max_period=LENGTH_LIMIT, sync=0):
    values = list(coefficients) + [high, low, delay, nominal, min_period, max_period, sync]
    return [value & 0xFFFFFFFF for value in values]


def tuned_bank(mode, fundamental, cutoff, nominal, min_period, high=2000, low=-2000,
               max_period=LENGTH_LIMIT, sync=0, rate=None, variant=PCE):
    rate = RATE[mode] if rate is None else rate
    coefficients = butterworth_lowpass(cutoff, rate)
    delay = delay_for(coefficients, fundamental, rate, variant)
    return bank(coefficients, high, low, delay, nominal, min_period, max_period, sync)


def finish(bench, appended=None):
    if appended is not None:
        appended(bench)
    bench.end()
    return bench


def load_table(bench, table=TABLE):
    for first in range(0, TABLE_WORDS, 64):
        bench.write(SINE_BASE + first, table[first:first + 64])
    bench.wait_link()


def sync_point(bench, address=ADDR_ID):
    bench.read(address)
    bench.wait_response()


def start_both(bench, wide=None):
    """Commit the switching run's banks for 200 kHz in both modes and set RUN."""
    if wide is None:
        wide = tuned_bank(WIDE, 200e3, 400e3, nominal=50, min_period=12, variant=bench.variant)
    bench.write(SHADOW_BASE[WIDE], wide)
    bench.write(SHADOW_BASE[PREC], tuned_bank(PREC, 200e3, 400e3, nominal=10, min_period=3, variant=bench.variant))
    bench.write(ADDR_COMMIT, 3)
    bench.write(ADDR_CONTROL, 1)
    sync_point(bench)


def start_measurement(bench, mode, values):
    bench.write(SHADOW_BASE[mode], values)
    bench.write(ADDR_COMMIT, 1 << mode)
    bench.write(ADDR_CONTROL, 1)
    sync_point(bench)


# frame sequences

def boundary(stream, limit=20000):
    """Frames until a period closes with a report, sent or lost."""
    core = stream.bench.core
    for count in range(1, limit):
        before = core.sequence
        stream.frame()
        if core.sequence != before:
            return count
    raise RuntimeError("no period closed in %d frames" % limit)


def crossing(stream, limit=20000):
    """Frames until the detector has a crossing waiting for the next frame."""
    core = stream.bench.core
    for count in range(1, limit):
        stream.frame()
        if core.context and core.context["pending"]:
            return count
    raise RuntimeError("no crossing in %d frames" % limit)


def read_registers(bench):
    bench.read(0x0000, 32)
    bench.read(0x0020, 32)
    bench.read(0x0040, 16)


class Pulses:
    """Sync channel held low with one high sample at each wanted crossing.

    With the pass-through filter the crossing of a high sample is seen at
    that sample, and the other channels follow the sample count so that the
    sums show where each period starts.
    """

    def __init__(self, bench, level=5000):
        self.bench = bench
        self.level = level
        self.index = 0

    def frame(self, high=False, gap=None, flags=0, sync=None):
        n = self.index
        if sync is None:
            sync = self.level if high else -self.level
        samples = [sync, 100 + n % 7, -300 + n % 3, 2000, n % 1000 - 500, 3 * (n % 11), 7, -100 * (n % 13)]
        accepted = self.bench.frame(samples, flags, gap)
        if accepted is not False:
            self.index += 1
        return accepted

    def low(self, count, **options):
        for _ in range(count):
            self.frame(**options)

    def intervals(self, spacing):
        """A crossing after each given number of samples."""
        for interval in spacing:
            self.low(interval - 1)
            self.frame(high=True)


PASS_THROUGH = (65536, 0, 0, 0, 0)

# Addresses one bit away from SPACING_COUNT, none of which may clear it
COUNT_NEIGHBOURS = (0x0004, 0x0007, 0x000D, 0x0015, 0x0025, 0x0045, 0x0085, 0x0105, 0x0205, 0x0405, 0x0805, 0x1005)

# DELAY writes above each part's maximum: the value, the quiet frames before the crossings, the
# crossing intervals and the frames after them. The quiet frames fill the delay line before the first
# crossing. pce_long's two writes form as many results as pce's one, so that the sequence numbers after
# them are pce's.
OVER_MAXIMUM = {
    "pce": [(511, 490, [20, 25, 20, 22], 480)],
    "pce_long": [(1023, 970, [20, 25, 20], 100), (961, 970, [20, 22], 480)],
}

# y[n] = y[n-1] + x[n], in the filter's units of 1/64 sample
INTEGRATOR = (1024, 0, 0, -65536, 0)


# runs

def workload_wide(variant=PCE, appended=None):
    bench = Bench("workload_wide", "sustained WIDE workload at 200 kHz", variant=variant)
    bench.ready(0)
    load_table(bench)
    values = tuned_bank(WIDE, 200e3, 400e3, nominal=50, min_period=12, variant=bench.variant)
    start_measurement(bench, WIDE, values)
    stream = Stream(bench, power_system(200e3, seed=11))
    stream.frames(values[DELAY] + 50 * 22)
    return finish(bench, appended)


def workload_prec(variant=PCE, appended=None):
    bench = Bench("workload_prec", "PREC workload at 2 kHz with table index ties", variant=variant)
    bench.ready(0)
    bench.set_mode(PREC)
    bench.idle_ns(2000)
    load_table(bench)
    values = tuned_bank(PREC, 2e3, 4e3, nominal=1024, min_period=100, variant=bench.variant)
    start_measurement(bench, PREC, values)

    # Start 150 samples before a rising zero of the sync channel, so that
    # the unreported first period is short.
    stream = Stream(bench, power_system(2e3, noise=3, seed=12), time=-150e9 / RATE[PREC])
    stream.frames(values[DELAY] + 150 + 3 * 1024 + 4)
    return finish(bench, appended)


def switching(variant=PCE, appended=None):
    bench = Bench("switching", "20 mode switches under load", variant=variant)
    switching_steps(bench)
    return finish(bench, appended)


def switching_steps(bench, wide=None):
    bench.ready(0)
    load_table(bench)
    start_both(bench, wide)
    stream = Stream(bench, power_system(200e3, seed=13))

    # Each stay gives its reports, then ends some frames later, at the frame
    # that starts a period, or at the frame whose crossing would start one.
    # The crossings fall in PREC, where D is 2, and the boundary frames are
    # followed by MODE within the nine cycles of the boundary sample.
    plan = [
        (0, 0, 2), (3, 5, 1), (17, 2, 1), (5, 30, 2), ("boundary", 8, 1),
        ("boundary", 4, 1), (7, 11, 1), ("crossing", 0, 1), (41, 4, 1), (2, 19, 2),
        (12, 6, 1), ("boundary", 0, 1), ("boundary", 0, 1), (4, 9, 1), (46, 0, 1),
        (1, 14, 2), (9, 7, 1), ("crossing", 2, 1), (20, 25, 1), (6, 1, 1),
    ]
    for after, idle, reports in plan:
        for _ in range(reports):
            boundary(stream)
        if after == "crossing":
            crossing(stream)
        elif after == "boundary":
            boundary(stream)
        else:
            stream.frames(after)
        if idle:
            bench.idle(idle)
        bench.set_mode(PREC if bench.mode == WIDE else WIDE)
        stream.pause(2000)
    boundary(stream)
    boundary(stream)
    return stream


def switching_signal(bench):
    """The switching run's signal from where that run ends."""
    scratch = Bench("switching", variant=bench.variant)
    stream = switching_steps(scratch)
    return Stream(bench, stream.waveform, stream.time)


def config(variant=PCE, appended=None):
    bench = Bench("config", "registers, commits, sine table and RUN", variant=variant)
    bench.ready(0)

    # reset values
    read_registers(bench)
    bench.read(0x0800, 2)

    # writes with bits outside the fields
    bench.write(0x0000, 0x12345678)
    bench.write(0x0003, 0xFFFFFFFF)
    bench.write(0x0004, [0xFFFF0BEE, 0xFFFFFFFF])
    bench.write(0x0010, [0x0001FFFF, 0xFFFE0000, 0x00012345, 0xFFFF8001, 0x0000B0B0,
                         0x00000FA0, 0xFFFFF060, 0xFFFFFE00, 0x801FFFFF, 0x00100000, 0x00000001, 0xFFFFFFFF])
    bench.write(0x0020, [0x00001111, 0x00002222, 0x00003333, 0xFFFFCCCC, 0x00005555,
                         0x00000100, 0xFFFFFF00, 0x000001E1, 0x00000400, 0x00000064, 0x00001000, 0x00000005])
    read_registers(bench)

    # commit of the WIDE bank only
    bench.write(ADDR_COMMIT, 1)
    read_registers(bench)

    # sine table
    load_table(bench)
    bench.read(SINE_BASE, 32)
    bench.read(SINE_BASE + 0x1F0, 16)
    bench.read(SINE_BASE + 0x1FE, 4)

    # measurement
    wide = tuned_bank(WIDE, 200e3, 400e3, nominal=50, min_period=12, variant=bench.variant)
    start_measurement(bench, WIDE, wide)
    stream = Stream(bench, power_system(200e3, seed=14))
    boundary(stream)
    boundary(stream)
    stream.frames(20)
    stream.pause(1000)
    sync_point(bench, ADDR_STATUS)

    # commit of the running bank in mid-period restarts it
    boundary(stream)
    stream.frames(31)
    stream.pause(1000)
    bench.write(ADDR_COMMIT, 1)
    sync_point(bench, ADDR_STATUS)
    boundary(stream)
    boundary(stream)

    # commit of the other bank changes nothing here
    bench.write(SHADOW_BASE[PREC], tuned_bank(PREC, 200e3, 400e3, nominal=10, min_period=3, variant=bench.variant))
    stream.frames(20)
    stream.pause(1000)
    bench.write(ADDR_COMMIT, 2)
    bench.read(ACTIVE_BASE[PREC], 12)
    bench.wait_response()
    boundary(stream)
    boundary(stream)

    # table words changed in mid-period and put back
    stream.frames(10)
    stream.pause(1000)
    changed = [TABLE[k] ^ 0x00070007 for k in range(96, 112)]
    bench.write(SINE_BASE + 96, changed)
    bench.read(SINE_BASE + 96, 16)
    bench.wait_response()
    boundary(stream)
    boundary(stream)
    stream.frames(5)
    stream.pause(1000)
    bench.write(SINE_BASE + 96, TABLE[96:112])
    bench.read(SINE_BASE + 96, 16)
    bench.wait_response()
    boundary(stream)

    # RUN from 1 to 0 and back
    stream.frames(15)
    stream.pause(1000)
    bench.write(ADDR_CONTROL, 0)
    sync_point(bench, ADDR_CONTROL)
    stream.frames(120)
    stream.pause(1000)
    bench.write(ADDR_CONTROL, 1)
    sync_point(bench, ADDR_STATUS)
    boundary(stream)
    boundary(stream)

    # retune of the running bank while it measures
    stream.frames(5)
    retuned = tuned_bank(WIDE, 200e3, 500e3, nominal=49, min_period=20, high=3000, low=-1500, variant=bench.variant)
    bench.write(SHADOW_BASE[WIDE], retuned)
    boundary(stream)
    stream.frames(20)
    bench.read(SHADOW_BASE[WIDE], 12)
    bench.read(ACTIVE_BASE[WIDE], 12)
    boundary(stream)
    stream.frames(25)
    stream.pause(1000)
    bench.write(ADDR_COMMIT, 1)
    bench.read(ACTIVE_BASE[WIDE], 12)
    bench.wait_response()
    boundary(stream)
    boundary(stream)
    boundary(stream)
    stream.frames(20)
    stream.pause(1000)
    read_registers(bench)
    config_appended(bench, stream)
    return finish(bench, appended)


def limits(variant=PCE, appended=None):
    bench = Bench("limits", "spacing, period limits and timeouts", variant=variant)
    bench.ready(0)
    load_table(bench)

    # DELAY 0 runs as 1 and MIN_PERIOD 3 as 6
    start_measurement(bench, WIDE, bank(PASS_THROUGH, 1000, -1000, 0, 20, 3, 200))
    pulses = Pulses(bench)
    pulses.low(10)
    pulses.intervals([10, 20, 20, 6, 7])

    # a crossing after five samples is too early
    pulses.intervals([5, 7, 8, 6])

    # frames too close together, and overrange flags
    pulses.low(4)
    pulses.frame(gap=5)
    pulses.frame(flags=0x81)
    pulses.low(3)
    pulses.frame(gap=11)
    pulses.frame(gap=3)
    pulses.frame(gap=20)
    pulses.frame(high=True, gap=12)
    pulses.low(3, flags=0x10)
    pulses.frame(gap=1)
    pulses.frame(gap=11)
    pulses.low(12)
    pulses.frame(high=True)
    pulses.intervals([9])
    bench.idle(100)
    sync_point(bench, ADDR_SPACING_COUNT)

    # DC on the sync channel with MAX_PERIOD 30
    bench.write(SHADOW_BASE[WIDE] + 10, 30)
    bench.write(ADDR_COMMIT, 1)
    sync_point(bench, ADDR_STATUS)
    pulses.low(30 * 5 + 12, sync=0)

    # the signal returns
    pulses.low(9)
    pulses.intervals([14, 17, 16])
    pulses.low(5)
    bench.idle(100)

    # MAX_PERIOD below the minimum runs at the minimum
    bench.write(SHADOW_BASE[WIDE] + 9, [0, 2])
    bench.write(ADDR_COMMIT, 1)
    sync_point(bench)
    pulses.low(6 * 5 + 3, sync=0)
    bench.idle(100)

    # DELAY above the maximum runs as the maximum
    first = pulses.index
    for written, quiet, spacing, after in OVER_MAXIMUM[variant.name]:
        bench.write(SHADOW_BASE[WIDE] + 7, [written, 20, 12, 200])
        bench.write(ADDR_COMMIT, 1)
        sync_point(bench)
        pulses.low(quiet)
        pulses.intervals(spacing)
        pulses.low(after)
        bench.idle(100)

    # pce_long's clamp takes more frames than pce's. Take the frame count on from where pce's run
    # stands, so that every word after the clamp is pce's.
    pulses.index = first + sum(quiet + sum(spacing) + after for _, quiet, spacing, after in OVER_MAXIMUM["pce"])

    # An integrator saturates at the negative limit, and the ramp out of
    # the limit ends two steps short of HYST_HIGH, so the limit's exact
    # value decides the sample of each crossing.
    bench.write(SHADOW_BASE[WIDE], bank(INTEGRATOR, 0, -1000, 1, 131, 12))
    bench.write(ADDR_COMMIT, 1)
    sync_point(bench)
    for _ in range(3):
        pulses.low(65, sync=SAMPLE_MIN)
        pulses.low(64, sync=SAMPLE_MAX)
        pulses.frame(sync=62)
        pulses.frame(sync=5)

    # The same integrator saturates at the positive limit, and the way down
    # from it decides when the detector arms again.
    for _ in range(3):
        pulses.low(66, sync=SAMPLE_MAX)
        pulses.low(64, sync=SAMPLE_MIN)
        pulses.low(2, sync=-40000)
    pulses.low(5)
    bench.idle(100)

    # PREC floor of two samples
    bench.set_mode(PREC)
    bench.idle_ns(2000)
    bench.write(SHADOW_BASE[PREC], bank(PASS_THROUGH, 1000, -1000, 1, 4, 0, 100))
    bench.write(ADDR_COMMIT, 2)
    sync_point(bench)
    pulses.low(5)
    pulses.intervals([3, 2, 1, 2, 4, 1, 1, 3])
    pulses.frame(gap=39)
    pulses.intervals([2, 2])
    pulses.low(2)
    bench.idle(100)
    sync_point(bench, ADDR_SPACING_COUNT)
    limits_appended(bench, pulses)
    switch_clears_start(bench)
    switch_clears(bench, switching_signal(bench))
    return finish(bench, appended)


def queue_full(variant=PCE, appended=None):
    bench = Bench("queue_full", "stalled link and the shortest period with reads", variant=variant)
    bench.ready(0)
    load_table(bench)
    fundamental = 10e6 / 12
    values = tuned_bank(WIDE, fundamental, 1.5e6, nominal=12, min_period=12, variant=bench.variant)
    start_measurement(bench, WIDE, values)
    stream = Stream(bench, power_system(fundamental, seed=15))
    for _ in range(4):
        boundary(stream)

    # stalled link: six packets fit, the rest are lost
    stream.pause(500)
    bench.wait_all()
    bench.ready(2)
    for _ in range(10):
        boundary(stream)
    stream.frames(3)
    stream.pause(500)
    bench.ready(0)
    bench.settle()
    for _ in range(3):
        boundary(stream)

    # shortest period with a 32-word read in every period
    for index in range(24):
        boundary(stream)
        stream.frames(6)
        bench.read(SINE_BASE + 32 * (index % 16), 32)
    boundary(stream)
    boundary(stream)
    queue_full_appended(bench, stream)
    gating_run(bench, "restart_state")
    return finish(bench, appended)


def reset_run(name, core, fabric, variant, appended):
    domains = "both domains" if core and fabric else "the core" if core else "the fabric"
    bench = Bench(name, "reset of %s in mid-traffic" % domains, variant=variant)
    bench.ready(0)
    load_table(bench)
    values = tuned_bank(WIDE, 200e3, 400e3, nominal=50, min_period=12, variant=bench.variant)
    start_measurement(bench, WIDE, values)
    stream = Stream(bench, power_system(200e3, seed=16 + 2 * core + fabric))

    def access():
        bench.read(ADDR_ID, 2)
        stream.frame(gap=1)
        stream.pause(120)

    def again():
        if core:
            bench.write(SHADOW_BASE[WIDE], values)
            bench.write(ADDR_COMMIT, 1)
            bench.write(ADDR_CONTROL, 1)
            bench.wait_link()
            bench.idle(60)

    boundary(stream)
    boundary(stream)

    # link free, a packet on the link
    boundary(stream)
    stream.frames(8)
    bench.idle(10)
    bench.reset(core, fabric)
    access()
    again()
    boundary(stream)
    boundary(stream)

    if fabric and not core:
        # a packet that closes as the reset comes
        boundary(stream)
        bench.idle(2)
        bench.reset(core, fabric)
        access()
        boundary(stream)
        boundary(stream)

    # stalled link with packets waiting
    stream.frames(10)
    bench.settle()
    bench.ready(2)
    boundary(stream)
    boundary(stream)
    stream.frames(12)
    bench.reset(core, fabric)
    bench.ready(0)
    access()
    again()
    boundary(stream)
    boundary(stream)
    boundary(stream)
    if core and not fabric:
        resets_core_appended(bench, stream)
    elif fabric and not core:
        resets_fabric_appended(bench, stream)
    return finish(bench, appended)


def resets_core(variant=PCE, appended=None):
    return reset_run("resets_core", True, False, variant, appended)


def resets_fabric(variant=PCE, appended=None):
    return reset_run("resets_fabric", False, True, variant, appended)


def resets_both(variant=PCE, appended=None):
    return reset_run("resets_both", True, True, variant, appended)


def reset_handshake(variant=PCE, appended=None):
    bench = Bench("reset_handshake", "resets against configuration writes and reads", variant=variant)
    bench.ready(0)
    sync_point(bench)
    delays = list(range(4, 64, 4))
    targets = [0x0010, 0x0013, 0x0016, 0x0020, 0x0024, 0x0004]

    # core reset in a write packet: every register returns to its reset value
    for step, delay in enumerate(delays):
        address = targets[step % len(targets)]
        bench.write(address, [0x20000000 | (step + 1) << 8 | word for word in range(1, 7)])
        bench.idle(delay)
        bench.reset(core=True)
        read_registers(bench)
        bench.settle()

    # core reset in a read
    for delay in delays:
        bench.read(0x0010, 12)
        bench.idle(delay)
        bench.reset(core=True)
        read_registers(bench)
        bench.settle()

    # fabric reset in a write packet that writes the values already held
    values = {address: 0x00000100 + address for address in range(0x0010, 0x001C)}
    values.update({address: 0x00000200 + address for address in range(0x0020, 0x002C)})
    values[0x0004] = 0x00000777
    for address, value in sorted(values.items()):
        bench.write(address, value)
    read_registers(bench)
    bench.settle()
    for step, delay in enumerate(delays):
        address = targets[step % len(targets)]
        span = 1 if address == 0x0004 else 6
        bench.write(address, [values[address + offset] for offset in range(span)])
        bench.idle(delay)
        bench.reset(fabric=True, core=False)
        read_registers(bench)
        for offset in range(span):
            values[address + offset] ^= 0x00000010
        bench.write(address, [values[address + offset] for offset in range(span)])
        read_registers(bench)
        bench.settle()

    # fabric reset in a read
    for delay in delays:
        bench.read(0x0020, 12)
        bench.idle(delay)
        bench.reset(fabric=True, core=False)
        read_registers(bench)
        bench.settle()
    return finish(bench, appended)


def fabric_reset_drain(variant=PCE, appended=None):
    bench = Bench("fabric_reset_drain", "fabric reset while a packet drains into the queue", variant=variant)
    bench.ready(0)
    load_table(bench)
    start_measurement(bench, WIDE, tuned_bank(WIDE, 200e3, 400e3, nominal=50, min_period=12, variant=bench.variant))
    stream = Stream(bench, power_system(200e3, seed=19))
    boundary(stream)
    for idle in (21, 15, 27, 33):
        boundary(stream)
        boundary(stream)
        bench.idle(idle)
        bench.reset(core=False, fabric=True)
        stream.frame(gap=1)
        boundary(stream)
    boundary(stream)
    fabric_reset_drain_appended(bench, stream)
    return finish(bench, appended)


def test_mode(variant=PCE, appended=None):
    bench = Bench("test_mode", "memories held idle while test_mode is 1", variant=variant)
    bench.ready(0)
    load_table(bench)
    pulses = Pulses(bench)

    # Fill queue entries 0 to 5 and delay line slots 0 to 23, then let a core
    # reset set both pointers back to 0 over the kept contents.
    bench.write(SHADOW_BASE[WIDE], [0x00000111, 0x00000222])
    sync_point(bench)
    bench.read(ADDR_ID)
    bench.read(SHADOW_BASE[WIDE], 2)
    bench.wait_response()
    pulses.low(24)
    bench.settle()
    bench.reset(core=True)

    # Measure with D = 8 and stall a read response on the link in entries 2
    # and 3, so that the packer fetches nothing in test mode.
    start_measurement(bench, WIDE, bank(PASS_THROUGH, 1000, -1000, 8, 20, 6))
    pulses.low(12)
    bench.ready(2)
    bench.read(ADDR_ID)
    bench.settle_queue()

    # The read response goes to entries 4 and 5, which keep the words of the
    # same read before the reset. The table write and the frames in slots 12
    # to 15 do not land either, and the period that measures frames read in
    # test mode closes without a report.
    bench.set_test(True)
    bench.read(SHADOW_BASE[WIDE], 2)
    bench.write(SINE_BASE + 5, TABLE[5] ^ 0x01010101)
    bench.wait_link()
    bench.settle_queue()
    bench.idle_ns(1500)
    pulses.low(4)
    bench.idle(20)
    bench.set_test(False)

    # The period reported next holds slots 12 to 15 as they were before.
    bench.idle_ns(1500)
    pulses.frame(high=True)
    pulses.intervals([20, 20])
    pulses.low(5)
    bench.ready(0)
    bench.settle()
    bench.read(SINE_BASE, 8)
    bench.wait_response()
    saturation(bench, pulses)
    return finish(bench, appended)


# spacing count clear

def read_count(bench):
    # After a reset region the packet count is not known, so wait by time.
    if bench.skipped:
        bench.read(ADDR_SPACING_COUNT)
        bench.settle()
    else:
        sync_point(bench, ADDR_SPACING_COUNT)


def drop_frames(source, count):
    """One accepted frame, then count frames one cycle apart, all dropped."""
    source.frame()
    for _ in range(count):
        source.frame(gap=1)


def clear_count(bench, data=0):
    bench.write(ADDR_SPACING_COUNT, data)


def clear_and_count(bench, source, before, after, data=0):
    """Read, clear and read the count, then count drops from 0."""
    drop_frames(source, before)
    bench.idle_ns(1000)
    read_count(bench)
    clear_count(bench, data)
    read_count(bench)
    drop_frames(source, after)
    bench.idle_ns(1000)
    read_count(bench)


def other_writes(bench, source, drops):
    """Writes near SPACING_COUNT that leave it, each followed by a read."""
    drop_frames(source, drops)
    bench.idle_ns(1000)
    read_count(bench)
    for address in COUNT_NEIGHBOURS:
        if address == ADDR_RANGE_HOLD:
            value = bench.core.range_hold
        elif SINE_BASE <= address < SINE_BASE + TABLE_WORDS:
            value = TABLE[address - SINE_BASE]
        else:
            value = 0x0000FFFF
        bench.write(address, value)
        read_count(bench)


def clear_in_burst(bench, source, frames):
    """Frames on every core cycle from the word's acceptance until well past
    the clear, so that a drop meets the clear's edge. The count is then not
    known, and a second clear away from any frame makes it known again."""
    clear_count(bench, 0x5A5A5A5A)
    bench.wait_link()
    for _ in range(frames):
        source.frame(gap=1)
    bench.idle_ns(1000)
    clear_count(bench)
    read_count(bench)


def quiet(bench):
    """Wait for every packet so far. The response to a read of ID comes after
    every earlier read, which the builder's link timing cannot promise after
    a long run of reads."""
    bench.idle_ns(2000)
    if not bench.skipped:
        sync_point(bench)
    bench.settle()


def fresh_start(bench):
    """Return to WIDE and reset the core, as at the start of a run."""
    quiet(bench)
    if bench.mode != WIDE:
        bench.set_mode(WIDE)
        bench.idle_ns(2000)
    bench.reset(core=True)


_gating = None


def gating_run(bench, name):
    """Append one of the clock gate runs after a fresh start."""
    global _gating
    if _gating is None:
        spec = importlib.util.spec_from_file_location("gating_vectors", os.path.join(ROOT, "tests", "gating", "vectors.py"))
        _gating = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(_gating)
    fresh_start(bench)
    getattr(_gating, name + "_steps")(bench)


def config_appended(bench, stream):
    quiet(bench)

    # clear in WIDE while measuring
    clear_and_count(bench, stream, 7, 4, 0xFFFFFFFF)
    clear_in_burst(bench, stream, 30)

    # RANGE_HOLD with every bit 1, then 0, read back
    for value in (0xFFFF, 0x0000, 1024):
        bench.write(ADDR_RANGE_HOLD, value)
        sync_point(bench, ADDR_RANGE_HOLD)
    gating_run(bench, "sine_readback")


def threshold_edges(pulses, high, low):
    """With the pass-through filter a sample crosses at HYST_HIGH and not one
    below it, and arms the detector one below HYST_LOW and not at it."""
    pulses.low(3)
    pulses.frame(sync=high - 1)
    pulses.low(2)
    pulses.frame(sync=high)
    pulses.low(2, sync=low)
    pulses.frame(sync=high)
    pulses.frame(sync=low - 1)
    pulses.low(2, sync=high - 1)
    pulses.frame(sync=high)
    pulses.low(4)


def limits_appended(bench, pulses):
    quiet(bench)

    # both thresholds to the sample, in PREC
    threshold_edges(pulses, 1000, -1000)
    bench.idle(100)

    # other writes, then a clear in PREC
    other_writes(bench, pulses, 3)
    clear_and_count(bench, pulses, 5, 6)
    clear_in_burst(bench, pulses, 50)
    gating_run(bench, "range_hold")


def queue_full_appended(bench, stream):
    quiet(bench)

    # Run the shortest period on until the sequence number passes 256.
    while bench.core.sequence < 260:
        boundary(stream)

    # Stall the link and fill the queue so that the last result fits with no
    # entry to spare. Each round moves the queue's pointers on by 259
    # entries, so that 16 rounds meet every value of their low four bits.
    for _ in range(16):
        stream.pause(500)
        bench.read(ADDR_ID, 3)
        bench.wait_response()
        bench.settle()
        bench.ready(2)
        boundary(stream)
        boundary(stream)
        stream.frames(6)
        bench.read(SINE_BASE, 32)
        boundary(stream)
        stream.frames(6)
        bench.read(SINE_BASE + 32, 19)
        boundary(stream)
        boundary(stream)
        boundary(stream)
        stream.frames(3)
        stream.pause(500)
        bench.ready(0)
        bench.settle()


def switch_clears_start(bench):
    """Measure in both modes with the switching run's banks, from a count of 0."""
    fresh_start(bench)
    start_both(bench)


def switch_clears(bench, stream):
    """Clears posted just ahead of two switches, then commit_running after a
    fresh start. Release 1.4 appended them to the switching run. The frames
    come from that run's signal where it ends, which keeps the sequence equal
    to release 1.4's word for word."""
    quiet(bench)

    # clear posted just ahead of each switch
    for mode in (PREC, WIDE):
        drop_frames(stream, 6)
        stream.pause(1000)
        read_count(bench)
        clear_count(bench, 0x00010001)
        bench.set_mode(mode)
        stream.pause(2000)
        read_count(bench)
        drop_frames(stream, 3)
        stream.pause(1000)
        read_count(bench)
    gating_run(bench, "commit_running")


def resets_core_appended(bench, stream):
    quiet(bench)

    # clear in flight at a core reset, then drops with RUN at 0
    drop_frames(stream, 5)
    stream.pause(1000)
    read_count(bench)
    clear_count(bench)
    bench.idle(6)
    bench.reset(core=True)
    read_count(bench)
    clear_and_count(bench, stream, 4, 2)


def resets_fabric_appended(bench, stream):
    quiet(bench)

    # a clear that lands before the core sees the fabric reset
    drop_frames(stream, 5)
    stream.pause(1000)
    read_count(bench)
    clear_count(bench)
    bench.idle(14)
    bench.reset(fabric=True, core=False)
    read_count(bench)
    drop_frames(stream, 2)
    stream.pause(1000)
    read_count(bench)

    # The fabric reset lands while the RANGE_HOLD word is passed to the
    # core, so the bridge drops the SPACING_COUNT word behind it.
    bench.write(ADDR_RANGE_HOLD, [bench.core.range_hold, 0x0000BEEF])
    bench.idle(4)
    bench.reset(fabric=True, core=False)
    read_count(bench)


def fabric_reset_drain_appended(bench, stream):
    quiet(bench)

    # a clear in flight at a fabric reset, with the count already 0
    stream.pause(1000)
    clear_count(bench)
    read_count(bench)
    clear_count(bench)
    bench.idle(4)
    bench.reset(fabric=True, core=False)
    stream.pause(1000)
    read_count(bench)
    drop_frames(stream, 3)
    stream.pause(1000)
    read_count(bench)


def saturation(bench, pulses):
    quiet(bench)

    # Stop the measurement, so that the frames count for their spacing alone.
    bench.write(ADDR_CONTROL, 0)
    sync_point(bench, ADDR_CONTROL)
    clear_count(bench)
    read_count(bench)

    # A frame on every cycle drops all but every twelfth.
    pulses.frame()
    while bench.core.spacing_count < 0xFFFE:
        pulses.frame(gap=1)

    # read 0xFFFE, then 0xFFFF, and 0xFFFF again after more drops
    for more in (0, 1, 11):
        drop_frames(pulses, more)
        bench.idle_ns(1000)
        read_count(bench)

    # clear from the saturated count
    clear_count(bench)
    read_count(bench)
    drop_frames(pulses, 2)
    bench.idle_ns(1000)
    read_count(bench)


RUNS = [
    workload_wide,
    workload_prec,
    switching,
    config,
    limits,
    queue_full,
    resets_core,
    resets_fabric,
    resets_both,
    reset_handshake,
    fabric_reset_drain,
    test_mode,
]


# output

def main(arguments=None):
    return run_command("Write or check the testbench vectors.", RUNS, VECTOR_DIR, HEADER_LINE, arguments)


if __name__ == "__main__":
    sys.exit(main())
