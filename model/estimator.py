"""Estimator reference: lag products, CORDIC arctangent and the least-squares chirp fit."""

import math
from dataclasses import dataclass

SAMPLE_BITS = 12
PRODUCT_BITS = 25
CORDIC_BITS = 27
ANGLE_BITS = 20
FREQUENCY_BITS = 16
ACCUMULATOR_BITS = 48
WORD_BITS = 32
CORDIC_STAGES = 16

MIN_RECORD = 64
RECORD_DEPTH = 1536

# arctangent steps in 2^-20 turn
ANGLES = [
    math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5)
    for i in range(CORDIC_STAGES)
]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def word(value):
    return value & 0xFFFFFFFF


# record words

def pack_record(i, q):
    return (wrap(q, 16) & 0xFFFF) << 16 | (wrap(i, 16) & 0xFFFF)


def unpack_record(record_word):
    return wrap(record_word, 16), wrap(record_word >> 16, 16)


# lag product and angle

def lag_product(current, previous):
    i1, q1 = current
    i0, q0 = previous
    real = i1 * i0 + q1 * q0
    imaginary = q1 * i0 - i1 * q0
    return wrap(real, PRODUCT_BITS), wrap(imaginary, PRODUCT_BITS)


def frequency(real, imaginary):
    """Angle of (real, imaginary) as a 16-bit word in 2^-16 turn."""
    # A zero vector would walk the CORDIC to about +0.28 turn, so we detect
    # it and return zero.
    if real == 0 and imaginary == 0:
        return 0

    if real < 0:
        x, y, z = -real, -imaginary, 1 << (ANGLE_BITS - 1)
    else:
        x, y, z = real, imaginary, 0

    for i, step in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= (1 << ANGLE_BITS) - 1

    return wrap((z + 8) >> 4, FREQUENCY_BITS)


def frequencies(samples):
    return [frequency(*lag_product(samples[n], samples[n - 1])) for n in range(1, len(samples))]


# least-squares fit

def reciprocals(length):
    denominator = (length - 2) * (length - 1) * length
    return (1 << 37) // (length - 1), (6 << 47) // denominator


@dataclass(frozen=True)
class Fit:
    length: int
    sum_f: int
    sum_2mf: int
    centre: int
    slope: int
    start: int

    @property
    def start_word(self):
        return word(self.start)

    @property
    def slope_word(self):
        return word(self.slope)


def sums(length, values):
    sum_f = 0
    sum_2mf = 0
    for n, f in enumerate(values, start=1):
        sum_f = wrap(sum_f + f, ACCUMULATOR_BITS)
        sum_2mf = wrap(sum_2mf + (2 * n - length) * f, ACCUMULATOR_BITS)
    return sum_f, sum_2mf


def solve(length, sum_f, sum_2mf):
    r1, r2 = reciprocals(length)
    slope = saturate((sum_2mf * r2 + (1 << 30)) >> 31, WORD_BITS)
    centre = (sum_f * r1 + (1 << 20)) >> 21
    start = wrap(centre - ((slope * (length - 2)) >> 1), WORD_BITS)
    return Fit(length, sum_f, sum_2mf, centre, slope, start)


def record_length(pulse_length):
    """Samples kept from a pulse, or None when capture discards it."""
    if pulse_length < MIN_RECORD:
        return None
    return min(pulse_length, RECORD_DEPTH)


def fit_record(samples):
    length = len(samples)
    sum_f, sum_2mf = sums(length, frequencies(samples))
    return solve(length, sum_f, sum_2mf)


def fit_pulse(samples):
    length = record_length(len(samples))
    if length is None:
        return None
    return fit_record(samples[:length])
