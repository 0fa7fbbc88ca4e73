# pce reference model

import cmath
import math
from collections import deque
from fractions import Fraction

from mpmath import iv
from mpmath.libmp import to_rational

WIDE = 0
PREC = 1

CHANNELS = 8
PAIRS = 4
KINDS = 9
SUMS = PAIRS * KINDS
SUM_BITS = 56
LENGTH_BITS = 21
LENGTH_LIMIT = 2**LENGTH_BITS - 1
TABLE_WORDS = 512
TABLE_SCALE = 2**15
SAMPLE_MIN = -(2**17)
SAMPLE_MAX = 2**17 - 1
FILTER_MIN = -(2**23)
FILTER_MAX = 2**23 - 1

SPACING = {WIDE: 12, PREC: 40}
MIN_FLOOR = {WIDE: 6, PREC: 2}
DELAY_MAX = 480
LOST_LIMIT = 2047

QUEUE_ENTRIES = 256
DELAY_SLOTS = 512
RESULT_WORDS = 76
READ_MAX_WORDS = 32
TYPE_RESULT = 1
TYPE_READ = 2
OP_WRITE = 1
OP_READ = 2

BLOCK_ID = 0x50434520
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_COMMIT = 0x0002
ADDR_STATUS = 0x0003
ADDR_RANGE_HOLD = 0x0004
ADDR_SPACING_COUNT = 0x0005
SHADOW_BASE = {WIDE: 0x0010, PREC: 0x0020}
ACTIVE_BASE = {WIDE: 0x0030, PREC: 0x0040}
SINE_BASE = 0x1000

# per-mode bank layout: name, width, signed
BANK_FIELDS = (
    ("B0", 18, True),
    ("B1", 18, True),
    ("B2", 18, True),
    ("A1", 18, True),
    ("A2", 18, True),
    ("HYST_HIGH", 18, True),
    ("HYST_LOW", 18, True),
    ("DELAY", 9, False),
    ("NOMINAL", 21, False),
    ("MIN_PERIOD", 21, False),
    ("MAX_PERIOD", 21, False),
    ("SYNC", 3, False),
)
BANK_WORDS = len(BANK_FIELDS)
BANK_OFFSET = {name: offset for offset, (name, _, _) in enumerate(BANK_FIELDS)}
BANK_RESET = {
    WIDE: {"DELAY": 1, "NOMINAL": 50, "MIN_PERIOD": 12, "MAX_PERIOD": LENGTH_LIMIT},
    PREC: {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 3, "MAX_PERIOD": LENGTH_LIMIT},
}


class Variant:
    """A part built from the same sources: its ID, DELAY field and delay line."""

    def __init__(self, name, block_id, delay_bits, delay_max, delay_slots):
        self.name = name
        self.block_id = block_id
        self.delay_bits = delay_bits
        self.delay_max = delay_max
        self.delay_slots = delay_slots
        self.bank_fields = tuple((field, delay_bits if field == "DELAY" else bits, signed)
                                 for field, bits, signed in BANK_FIELDS)

    def __repr__(self):
        return "Variant(%s)" % self.name


PCE = Variant("pce", BLOCK_ID, 9, DELAY_MAX, DELAY_SLOTS)
PCE_LONG = Variant("pce_long", 0x50434C01, 10, 960, 1024)
VARIANTS = {variant.name: variant for variant in (PCE, PCE_LONG)}


class ModelError(Exception):
    """The model was asked for something the documents leave undefined."""


# A delayed frame read while test_mode is 1, when the delay line memory is idle
STALE = object()


# exact arithmetic

def round_half_even(value):
    value = Fraction(value)
    return round_half_even_ratio(value.numerator, value.denominator)


def round_half_even_ratio(numerator, denominator):
    if denominator <= 0:
        raise ValueError("denominator must be positive")
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient % 2):
        quotient += 1
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_value(word, bits, signed):
    return to_signed(word, bits) if signed else word & ((1 << bits) - 1)


def dft_product(sample, table_value):
    return round_half_even_ratio(sample * table_value, TABLE_SCALE)


def table_index(n, reference):
    if reference <= 0:
        raise ModelError("reference length %d gives no table index" % reference)
    return round_half_even_ratio(n * TABLE_WORDS, reference) % TABLE_WORDS


def sum_words(total):
    if not -(2 ** (SUM_BITS - 1)) <= total < 2 ** (SUM_BITS - 1):
        raise ModelError("sum %d does not fit in %d bits" % (total, SUM_BITS))
    low = total & 0xFFFFFFFF
    high = (total >> 32) & 0xFFFFFFFF
    return low, high


# sine table

def _table_value(k):
    k %= TABLE_WORDS
    quarter, rest = divmod(k, TABLE_WORDS // 4)
    if rest == 0:
        return min((0, 32768, 0, -32768)[quarter], 32767)

    # Bound sin(2 pi k / 512) by interval arithmetic and round once: both
    # ends of the enclosure must lie strictly inside one rounding interval.
    precision = iv.prec
    iv.prec = 256
    try:
        enclosure = iv.sin(2 * iv.pi * k / TABLE_WORDS) * 32768
    finally:
        iv.prec = precision
    low = Fraction(*to_rational(enclosure._mpi_[0]))
    high = Fraction(*to_rational(enclosure._mpi_[1]))
    rounded = round_half_even(low)
    half = Fraction(1, 2)
    if not (rounded - half < low and high < rounded + half):
        raise ModelError("table entry %d is too close to a rounding boundary" % k)
    return rounded


def table_sine(k):
    return _table_value(k)


def table_cosine(k):
    return _table_value(k + TABLE_WORDS // 4)


def sine_word(k):
    return ((table_sine(k) & 0xFFFF) << 16) | (table_cosine(k) & 0xFFFF)


def sine_table():
    return [sine_word(k) for k in range(TABLE_WORDS)]


# biquad

class Biquad:

    def __init__(self, b0, b1, b2, a1, a2):
        self.b0, self.b1, self.b2 = b0, b1, b2
        self.a1, self.a2 = a1, a2
        self.x1 = self.x2 = 0
        self.y1 = self.y2 = 0

    def step(self, x):
        acc = 64 * (self.b0 * x + self.b1 * self.x1 + self.b2 * self.x2)
        acc -= self.a1 * self.y1 + self.a2 * self.y2
        y = (acc + 2**15) >> 16
        y = max(FILTER_MIN, min(FILTER_MAX, y))
        self.x2, self.x1 = self.x1, x
        self.y2, self.y1 = self.y1, y
        return y


def butterworth_lowpass(cutoff, rate):
    """Second-order Butterworth low-pass in the register format, unity gain at DC."""
    warped = math.tan(math.pi * cutoff / rate)
    norm = 1.0 / (1.0 + math.sqrt(2.0) * warped + warped * warped)
    a1 = round(2.0 * (warped * warped - 1.0) * norm * 65536)
    a2 = round((1.0 - math.sqrt(2.0) * warped + warped * warped) * norm * 65536)
    b0 = round(warped * warped * norm * 65536)

    # Take the middle coefficient from the others so that the quantized
    # filter keeps a DC gain of exactly one.
    b1 = 65536 + a1 + a2 - 2 * b0
    coefficients = (b0, b1, b0, a1, a2)
    for value in coefficients:
        if not -(2**17) <= value < 2**17:
            raise ModelError("coefficient %d does not fit the register" % value)
    if not (abs(a2) < 65536 and abs(a1) < 65536 + a2):
        raise ModelError("quantized filter is not stable")
    return coefficients


def phase_delay(coefficients, frequency, rate):
    """Phase delay of the biquad at the given frequency, in samples."""
    b0, b1, b2, a1, a2 = coefficients
    omega = 2.0 * math.pi * frequency / rate
    steps = 4096
    phase = 0.0
    previous = None
    for step in range(steps + 1):
        w = omega * step / steps
        z = cmath.exp(-1j * w)
        response = (b0 + b1 * z + b2 * z * z) / (65536 + a1 * z + a2 * z * z)
        angle = cmath.phase(response)
        if previous is not None:
            change = angle - previous
            change -= 2.0 * math.pi * round(change / (2.0 * math.pi))
            phase += change
        else:
            phase = angle
        previous = angle
    return -phase / omega


def delay_for(coefficients, frequency, rate, variant=PCE):
    """DELAY register value: phase delay in samples, rounded, plus one, up to the variant's maximum."""
    delay = round(phase_delay(coefficients, frequency, rate)) + 1
    return max(1, min(variant.delay_max, delay))


# packets

def result_packet(sequence, mode, spacing, timeout, discontinuity,
                  overrange, length, reference, lost, sums):
    header = TYPE_RESULT << 28
    header |= int(spacing) << 27
    header |= int(timeout) << 26
    header |= int(discontinuity) << 25
    header |= mode << 24
    header |= RESULT_WORDS << 16
    header |= sequence & 0xFFFF
    words = [header]
    words.append((overrange & 0xFF) << 24 | (length & LENGTH_LIMIT))
    words.append((min(lost, LOST_LIMIT) << 21) | (reference & LENGTH_LIMIT))
    for total in sums:
        words.extend(sum_words(total))
    words.append(header & 0xFFFF)
    return words


def read_packet(address, data):
    header = TYPE_READ << 28 | (len(data) + 2) << 16 | (address & 0xFFFF)
    return [header] + list(data) + [header & 0xFFFF]


def packet_entries(words):
    return (len(words) + 1) // 2


# core

class Period:

    def __init__(self, kind, reference, discontinuity, mode):
        self.kind = kind
        self.reference = reference
        self.discontinuity = discontinuity
        self.mode = mode
        self.length = 0
        self.sums = [0] * SUMS
        self.overrange = 0
        self.spacing = False
        self.stale = False


class Settings:
    """Active bank of the running mode, with the limits applied."""

    def __init__(self, bank, mode, variant=PCE):
        values = {name: bank[offset] for offset, (name, _, _) in enumerate(BANK_FIELDS)}
        self.coefficients = tuple(values[name] for name in ("B0", "B1", "B2", "A1", "A2"))
        self.high = values["HYST_HIGH"]
        self.low = values["HYST_LOW"]
        self.delay = max(1, min(variant.delay_max, values["DELAY"]))
        self.nominal = max(1, values["NOMINAL"])
        self.min_period = max(MIN_FLOOR[mode], values["MIN_PERIOD"])
        self.max_period = max(self.min_period, values["MAX_PERIOD"])
        self.sync = values["SYNC"]


class Core:
    """Core domain of pce: registers, detector, delay line, lanes and packets.

    enqueue(words) is called for every packet formed by a closing period and
    returns False when the packet is lost.
    """

    def __init__(self, mode=WIDE, variant=PCE):
        self.mode = mode
        self.variant = variant
        self.table = [None] * TABLE_WORDS
        self.slots = [None] * variant.delay_slots
        self.test = False
        self.enqueue = lambda words: True
        self.ambiguities = []
        self.core_reset()

    # resets and restarts

    def core_reset(self):
        self.control = 0
        self.range_hold = 1024
        self.spacing_count = 0
        self.spacing_known = True
        self.shadow = {mode: self._reset_bank(mode) for mode in (WIDE, PREC)}
        self.active = {mode: list(self.shadow[mode]) for mode in (WIDE, PREC)}
        self.sequence = 0
        self.lost = 0
        self.since_accepted = None
        self.dropped_before = False
        self.idle_frames = 0
        self.ran = False
        self.context = None
        self.slot_pointer = 0

    @staticmethod
    def _reset_bank(mode):
        bank = [0] * BANK_WORDS
        for name, value in BANK_RESET[mode].items():
            bank[BANK_OFFSET[name]] = value
        return bank

    def restart(self):
        if not self.control & 1:
            self.context = None
            return
        settings = Settings(self.active[self.mode], self.mode, self.variant)
        self.context = {
            "settings": settings,
            "filter": Biquad(*settings.coefficients),
            "armed": False,
            "pending": False,
            "accepted": 0,
            "line": deque(),
            "period": None,
        }

    def set_mode(self, mode):
        self.mode = mode
        self.since_accepted = None
        self.restart()

    # registers

    def read(self, address):
        address &= 0xFFFF
        if address == ADDR_ID:
            return self.variant.block_id
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_RANGE_HOLD:
            return self.range_hold
        if address == ADDR_SPACING_COUNT:
            if not self.spacing_known:
                raise ModelError("SPACING_COUNT read after a clear that may have met a dropped frame")
            return self.spacing_count
        for mode in (WIDE, PREC):
            for base, bank in ((SHADOW_BASE[mode], self.shadow[mode]),
                               (ACTIVE_BASE[mode], self.active[mode])):
                if base <= address < base + BANK_WORDS:
                    offset = address - base
                    return bank[offset] & ((1 << self.variant.bank_fields[offset][1]) - 1)
        if SINE_BASE <= address < SINE_BASE + TABLE_WORDS:
            if self.test:
                raise ModelError("sine table read in test mode returns the memory's last output")
            word = self.table[address - SINE_BASE]
            if word is None:
                raise ModelError("sine table word %d read before it was written" % (address - SINE_BASE))
            return word
        return 0

    def status(self):
        status = self.mode
        context = self.context
        if context is not None:
            filled = context["accepted"] >= context["settings"].delay
            if context["accepted"] == context["settings"].delay:
                raise ModelError("STATUS read between the fill and the first period")
            status |= int(filled) << 1
            status |= int(context["period"] is not None) << 2
        elif self.ran or self.idle_frames:
            raise ModelError("STATUS fill bit is undefined while RUN is 0")
        return status

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            before = self.control & 1
            self.control = data & 1
            if self.control and not before:
                self.ran = True
                self.idle_frames = 0
                self.restart()
            elif before and not self.control:
                self.context = None
            return
        if address == ADDR_COMMIT:
            for mode in (WIDE, PREC):
                if data >> mode & 1:
                    self.active[mode] = list(self.shadow[mode])
                    if mode == self.mode:
                        self.restart()
            return
        if address == ADDR_RANGE_HOLD:
            self.range_hold = data & 0xFFFF
            return
        if address == ADDR_SPACING_COUNT:
            self.spacing_count = 0
            self.spacing_known = True
            return
        for mode in (WIDE, PREC):
            base = SHADOW_BASE[mode]
            if base <= address < base + BANK_WORDS:
                offset = address - base
                _, bits, signed = self.variant.bank_fields[offset]
                self.shadow[mode][offset] = field_value(data, bits, signed)
                return
        # The memory is idle in test mode and keeps its word.
        if SINE_BASE <= address < SINE_BASE + TABLE_WORDS and not self.test:
            self.table[address - SINE_BASE] = data

    def read_response(self, address, count):
        if not 1 <= count <= READ_MAX_WORDS:
            raise ValueError("read count %d out of range" % count)
        data = [self.read(address + offset) for offset in range(count)]
        return read_packet(address, data)

    # frames

    def present(self, samples, flags, since):
        """Frame at the capture flops; since is the number of core cycles
        since the previous frame, or None when that is long enough."""
        if since is None or self.since_accepted is None:
            elapsed = None
        else:
            elapsed = self.since_accepted + since
        if elapsed is not None and elapsed < SPACING[self.mode]:
            self.since_accepted = elapsed
            self.spacing_count = min(self.spacing_count + 1, 0xFFFF)
            self.dropped_before = True
            return False
        self.since_accepted = 0
        dropped_before = self.dropped_before
        self.dropped_before = False
        slot = self._store((samples, flags, dropped_before))
        self._accept(samples, flags, dropped_before, slot)
        return True

    def _store(self, entry):
        """Write an accepted frame into the delay line memory at its slot.
        Every accepted frame takes the next slot, measured or not, and the
        memory keeps its old word in test mode."""
        slot = self.slot_pointer
        if slot is None:
            return None
        if not self.test:
            self.slots[slot % len(self.slots)] = entry
        self.slot_pointer = slot + 1
        return slot

    def _load(self, slot, delay):
        if self.test:
            return STALE
        index = (slot - delay) % len(self.slots)
        entry = self.slots[index]
        if entry is None:
            raise ModelError("delay line slot %d read before it was written" % index)
        return entry

    def frame_uncertain(self):
        """A frame right after a core reset that may or may not be taken."""
        if self.context is not None:
            raise ModelError("frame of uncertain acceptance while measuring")
        self.since_accepted = 0
        self.idle_frames += 1
        self.slot_pointer = None

    def _accept(self, samples, flags, dropped_before, slot=None):
        context = self.context
        if context is None:
            self.idle_frames += 1
            return
        settings = context["settings"]

        # biquad and hysteresis
        y = context["filter"].step(samples[settings.sync])
        crossing = False
        if context["armed"] and y >= 64 * settings.high:
            crossing = True
            context["armed"] = False
        elif y < 64 * settings.low:
            context["armed"] = True

        # delay line
        line = context["line"]
        line.append((samples, flags, dropped_before))
        context["accepted"] += 1
        if len(line) > settings.delay:
            delayed = line.popleft()
            if slot is not None:
                delayed = self._load(slot, settings.delay)
            self._mark(context, delayed)
        context["pending"] = crossing

    def _mark(self, context, delayed):
        settings = context["settings"]
        period = context["period"]
        if period is None:
            period = Period("restart", settings.nominal, True, self.mode)
        else:
            reached_max = period.length >= settings.max_period
            used_crossing = context["pending"] and period.length >= settings.min_period
            # a used crossing on the MAX_PERIOD sample wins over the timeout
            if used_crossing:
                period = self._close(period, "crossing", settings)
            elif reached_max:
                period = self._close(period, "timeout", settings)
        context["period"] = period
        self._measure(period, delayed)

    def _close(self, period, cause, settings):
        reported = period.kind == "crossing" or (period.kind == "timeout" and cause == "timeout")
        if reported and period.stale:
            raise ModelError("a reported period holds a frame read from the delay line in test mode")
        if reported:
            words = result_packet(
                self.sequence, period.mode, period.spacing, cause == "timeout",
                period.discontinuity, period.overrange, period.length,
                period.reference, self.lost, period.sums)
            if not self.enqueue(words):
                self.lost = min(self.lost + 1, LOST_LIMIT)
            self.sequence = (self.sequence + 1) & 0xFFFF
        reference = period.length if reported else settings.nominal
        return Period(cause, reference, not reported, self.mode)

    def _measure(self, period, delayed):
        if delayed is STALE:
            period.stale = True
            period.length += 1
            return
        samples, flags, dropped_before = delayed
        word = self.table[table_index(period.length, period.reference)]
        if word is None:
            raise ModelError("sine table word read before it was written")
        sine = to_signed(word >> 16, 16)
        cosine = to_signed(word, 16)
        sums = period.sums
        for pair in range(PAIRS):
            v = samples[pair]
            i = samples[PAIRS + pair]
            base = KINDS * pair
            sums[base] += v
            sums[base + 1] += i
            sums[base + 2] += v * v
            sums[base + 3] += i * i
            sums[base + 4] += v * i
            sums[base + 5] += dft_product(v, sine)
            sums[base + 6] += dft_product(v, cosine)
            sums[base + 7] += dft_product(i, sine)
            sums[base + 8] += dft_product(i, cosine)
        period.overrange |= flags
        period.spacing = period.spacing or dropped_before
        period.length += 1

    def note_lost(self):
        """A packet already counted as sent was stopped by a reset."""
        self.lost = min(self.lost + 1, LOST_LIMIT)


# frames as port bits

def frame_bits(samples, flags):
    value = 0
    for channel, sample in enumerate(samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ValueError("sample %d out of range" % sample)
        value |= (sample & 0x3FFFF) << (18 * channel)
    value |= (flags & 0xFF) << 144
    return value


def frame_words(samples, flags):
    value = frame_bits(samples, flags)
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(5)]
