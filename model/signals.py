# Front-end signals for the test runs

import math
import random

from pce_model import CHANNELS, SAMPLE_MAX, SAMPLE_MIN, SPACING

OVERRANGE_LEVEL = 120000


class Tone:
    """A channel made of harmonics of one fundamental, in sample units."""

    def __init__(self, harmonics, offset=0.0):
        self.harmonics = harmonics
        self.offset = offset

    def value(self, phase):
        total = self.offset
        for order, amplitude, degrees in self.harmonics:
            total += amplitude * math.sin(order * phase + math.radians(degrees))
        return total


class Waveform:
    """Eight channels sampled at given times, with a little seeded noise."""

    def __init__(self, fundamental, channels, noise=0, seed=1):
        if len(channels) != CHANNELS:
            raise ValueError("a waveform needs eight channels")
        self.fundamental = fundamental
        self.channels = channels
        self.noise = noise
        self.random = random.Random(seed)

    def sample(self, time):
        phase = 2.0 * math.pi * self.fundamental * time * 1e-9
        samples = []
        flags = 0
        for channel, tone in enumerate(self.channels):
            value = int(round(tone.value(phase)))
            if self.noise:
                value += self.random.randint(-self.noise, self.noise)
            value = max(SAMPLE_MIN, min(SAMPLE_MAX, value))
            if abs(value) >= OVERRANGE_LEVEL:
                flags |= 1 << channel
            samples.append(value)
        return samples, flags


def power_system(fundamental, noise=6, seed=1):
    """Four voltage and current pairs with different loads."""
    voltages = [
        Tone([(1, 100000, 0), (3, 3000, 20), (5, 1500, 75)]),
        Tone([(1, 90000, -120), (3, 2500, 40)]),
        Tone([(1, 95000, 120), (5, 4000, -30)], offset=150),
        Tone([(1, 123000, 10), (7, 800, 0)]),
    ]
    currents = [
        Tone([(1, 60000, -30), (3, 9000, 10), (5, 4000, 60)]),
        Tone([(1, 30000, -150), (2, 2000, 0)]),
        Tone([(1, 110000, 100), (3, 14000, 0)], offset=-400),
        Tone([(1, 5000, 55), (9, 300, 0)]),
    ]
    return Waveform(fundamental, voltages + currents, noise=noise, seed=seed)


class Stream:
    """Frames from a waveform, at times that follow the frame gaps."""

    def __init__(self, bench, waveform, time=0.0):
        self.bench = bench
        self.waveform = waveform
        self.time = time

    def frames(self, count, gap=None):
        for _ in range(count):
            self.frame(gap)

    def frame(self, gap=None):
        bench = self.bench
        gap = SPACING[bench.mode] if gap is None else gap
        self.time += gap * bench.period
        samples, flags = self.waveform.sample(self.time)
        return bench.frame(samples, flags, gap)

    def pause(self, nanoseconds):
        """Idle on the bench. The signal pauses too, so periods stay whole."""
        self.bench.idle(int(math.ceil(nanoseconds / self.bench.period)))
