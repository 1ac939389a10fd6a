"""Target synthesizer reference: echo window, chirp and Doppler phase, table and gain."""

import math
from dataclasses import dataclass

from model.estimator import wrap

PHASE_MASK = 0xFFFFFFFF
TABLE_SIZE = 256
TABLE_FULL_SCALE = 32767


# quarter-wave table

def table_entry(address):
    angle = (address + 0.5) * (math.pi / 2) / TABLE_SIZE
    sine = math.floor(TABLE_FULL_SCALE * math.sin(angle) + 0.5)
    cosine = math.floor(TABLE_FULL_SCALE * math.cos(angle) + 0.5)
    return cosine << 16 | sine


SINE_TABLE = [table_entry(a) for a in range(TABLE_SIZE)]


def lookup(total_phase, table=SINE_TABLE):
    """I and Q for a 32-bit total phase, before the gain."""
    quadrant = (total_phase >> 30) & 3
    entry = table[(total_phase >> 22) & 0xFF]
    sine = wrap(entry, 16)
    cosine = wrap(entry >> 16, 16)

    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def apply_gain(value, gain):
    return (value * gain) >> 16


# one target

@dataclass(frozen=True)
class Echo:
    start: int
    length: int
    start_word: int
    slope_word: int
    gain: int
    doppler: int


class Target:
    """One target synthesizer, stepped once per issued sample."""

    def __init__(self, table=SINE_TABLE):
        self.table = table
        self.doppler_phase = 0
        self.doppler_step = 0
        self.active = None
        self.waiting = None
        self.playing = False
        self.position = 0
        self.phase = 0
        self.frequency = 0

    def pulse_start(self, start_index, fit, delay, gain, doppler):
        if fit is None:
            return
        self.waiting = Echo(
            start=(start_index + delay) & PHASE_MASK,
            length=fit.length,
            start_word=fit.start_word,
            slope_word=fit.slope_word,
            gain=gain,
            doppler=doppler & PHASE_MASK,
        )

    def clear(self):
        self.active = None
        self.waiting = None
        self.playing = False

    def issue(self, index, enable):
        # echo begins
        # a start already passed begins at once, so no echo waits for the index to wrap
        if self.waiting is not None and ((index - self.waiting.start) & PHASE_MASK) < 2**31:
            self.active = self.waiting
            self.waiting = None
            self.playing = enable
            self.position = 0
            self.phase = 0
            self.frequency = self.active.start_word
            self.doppler_step = self.active.doppler

        if not enable:
            self.playing = False

        sample = (0, 0)
        if self.active is not None and self.playing:
            total = (self.phase + self.doppler_phase) & PHASE_MASK
            i, q = lookup(total, self.table)
            sample = (apply_gain(i, self.active.gain), apply_gain(q, self.active.gain))

        # accumulators
        if enable:
            self.doppler_phase = (self.doppler_phase + self.doppler_step) & PHASE_MASK
        if self.active is not None:
            self.phase = (self.phase + self.frequency) & PHASE_MASK
            self.frequency = (self.frequency + self.active.slope_word) & PHASE_MASK
            self.position += 1
            if self.position == self.active.length:
                self.active = None
                self.playing = False

        return sample
